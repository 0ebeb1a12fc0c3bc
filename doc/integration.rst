Lyskamm-ISP integration notes
=============================

Lyskamm-ISP is delivered as one hard macro, ``isp_top``, with its tiles and SRAMs
inside. It needs one clock, one reset and one supply pair. The two raw 16-bit input
streams come from the sensor front end on the west edge, and the two 48-bit RGB
output streams leave on the east edge toward the output compressor, all as
AXI4-Stream. Every port and register is specified in the interface note
(*Lyskamm-ISP interface*), and the block's sizes and budgets are derived in the plan
(*Lyskamm-ISP plan*). These notes say what the SoC must provide and what it gets.

Ports at the boundary
---------------------

==============================  ==========  =========================================
ports                           edge        connected to
==============================  ==========  =========================================
clk                             west        a leaf of the SoC clock tree
rst_n                           west        the SoC reset, active low, any phase
s_axis0_*, s_axis1_*            west        the sensor front end, one stream each
m_axis0_*, m_axis1_*            east        the output compressor, one stream each
err_format, err_overflow        east        SoC status logic, one bit a stream
scan_en, scan_in                west        the SoC test controller
scan_out                        east        the SoC test controller
==============================  ==========  =========================================

The block has no other clock, no clock output and no divided clock. The supply pins
are not signal ports and are described under `Power`_. Pin positions are those of
the block's LEF.

Clock
-----

``clk`` runs at 1.5 GHz (667 ps) in function and at 100 MHz in scan shift. It must
also run during reset, because reset is synchronous inside.

The block's clock insertion delay, from its ``clk`` port to any flop, is at most
640 ps at SS, and the plan budgets 620 ps of it. The SoC balances the block against
the front end and the compressor on its shared tree. So that their flops and the
block's are clocked together, the SoC's branch to ``clk`` ends earlier than its
branches to those blocks by the difference in their insertion delays. The Liberty
view of each corner carries that delay, and the insertion report gives the spread
between tiles. Skew inside the block is the block's own concern.

On the routed block of run R06 the insertion delay from ``clk`` to the latest flop
is 511 ps at SS and 327 ps at FF, with 112 ps and 80 ps of skew over every flop.

Port timing
-----------

The SoC's share of each cycle on the stream ports:

=============================================  ======================================
ports                                          SoC's share, counted from the mean
                                               clock arrival at the block's port
                                               registers
=============================================  ======================================
s_axisN_* inputs, rst_n, scan_en, scan_in      270 ps (launch and wire to the pin)
s_axisN_tready                                 270 ps (pin to the capturing register)
m_axisN_* outputs, err_format, err_overflow    300 ps (pin to the capturing register)
m_axisN_tready                                 300 ps (launch and wire to the pin)
scan_out                                       270 ps (pin to the capturing register)
=============================================  ======================================

The block uses the rest of the 667 ps cycle inside. Because both shares count from
the mean clock arrival at the block's port registers, the block's insertion delay is
not part of either, provided the SoC balances the clock as above. The drivers and
loads that these budgets assume are listed with them in the interface note.

Every stream input is registered at the west edge, and ``s_axisN_tready`` comes
straight from a register. ``m_axisN_tready`` drives only the output register's load
enable and the FIFO read, and every other stream output comes straight from a
register at the east edge. The budgets above hold in function. In scan shift every
port runs at 100 MHz.

Reset
-----

``rst_n`` is active low and enters a two-flop synchronizer, so it may be asserted and
released in any phase of ``clk``. One rising edge of ``clk`` with ``rst_n`` low resets
the whole block, and the reset inside is stretched and reaches every unit in the same
cycle. There is no reset of one stream alone.

After ``rst_n`` is sampled high, ``s_axisN_tready`` stays low for the fixed number of
cycles that the interface note gives, and a beat offered in the first cycle that it
is high is taken. A reset returns every register to its reset value, frees both
line-buffer channels and discards every pixel in flight. The SoC must therefore send
the configuration again after every reset. Configuration beats are taken at once,
pixel beats are dropped until a frame start, and the first frame start waits only for
its apply.

Blanking
--------

A stream needs no horizontal blanking. It takes at most one beat every two cycles
(750 Mpixel/s), and a sender that offers more sees ``tready`` low for a cycle.

Between the last pixel of one frame and the frame start of the next, a stream needs
the vertical blanking that the interface note gives, DRAIN slots plus a few slots for
the apply. A slot is one stream's turn, every other cycle. DRAIN is set by the
configuration compiler for each mapped chain. For the 4K mapping of the plan (line
buffer, a 5x5 demosaic tile, a matrix tile and a tone-curve tile) at 3,840 columns:

===============================================================  ===========
part of the drain                                                slots
===============================================================  ===========
five hops (input stage to channel, channel to tile, two between  5
tiles, last tile to output stage)
line-buffer channel                                              4
three tiles                                                      24
two rows of WIDTH for the channel's flush rows                   7,680
window shifts of the 5x5 tile                                    2
DRAIN                                                            7,715
with the apply, the blanking                                     7,719
===============================================================  ===========

That is 15,438 cycles, or 10.3 us, about two lines at the full pixel rate. A sensor
with less vertical blanking sees ``tready`` low at the frame start until the block is
ready, which a sensor front end that cannot wait must avoid. A chain without a
line-buffer channel needs only a few tens of slots.

Configuration packets take a slot per beat on their stream. Sent during vertical
blanking they cost no pixel time, and every write issued before a frame start is in
force for that frame.

Errors
------

``err_format`` and ``err_overflow`` are levels, one bit per stream. Each is set by the
events that the interface note lists and stays set until its stream's next apply,
which comes just before that stream's next frame start. To keep a record across
frames, the SoC samples them at the end of each frame or holds them in a register of
its own.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. Its supply pins are
the M9 straps that run over the whole block, with M8 straps below them. The SoC feeds
every M9 strap from its bumps or from its upper grid. The block uses every layer up to
M9, so SoC signals route around it.

The static IR drop inside the block is held to 3% of the supply, of which 2% is the
top grid and 1% the tiles, counted from the block's M9 pins with every strap held at
the supply. The drop from the SoC's bumps to those pins is the SoC's own and adds to
it. In sign-off's IR analysis each of the sixteen SRAMs draws the 3 mW that the
specification gives for it on top of what its model's Liberty states, about 7.2 mW in
all, so the top's figure is pessimistic.

On the bench's workload the block draws 225.0 mW at the typical corner and a tile
7.82 mW (run R15). The vectorless analysis of run R06 gave 1,156 mW, 82 mW a tile,
far above what the workload draws.

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout into ``build/handoff/``:

==========  ==============================================  ============================
view        content                                         per
==========  ==============================================  ============================
GDS         ``isp_top`` with ``isp_tile`` merged, SRAMs as  level
            the kit provides them
LEF         abstract with pins, obstructions and supply     ``isp_top``, ``isp_tile``
            straps
Liberty     timing model, clock insertion included,         level and corner (SS 0.63 V
            written without driving cells or loads          100 C, TT, FF 0.77 V 0 C)
netlist     routed Verilog                                  ``isp_top``, ``isp_tile``
SPEF        extracted parasitics                            level (ASAP7 has one
                                                            extraction set)
SDC         constraints                                     level and mode (``func``,
                                                            ``shift``)
==========  ==============================================  ============================

Each timing model is written in a session with its corner alone, since with several
corners loaded every model takes the slow clock-to-output. The block's model was
first written on the layout of run R15: clock to ``m_axis0_tdata[0]`` is 615 ps at SS
and 369 ps at FF at the smallest slew and load, clock insertion included.

Two reports come with them, each at SS and FF:

- the setup and hold slack of every crossbar source-destination pair, from flat
  timing across both levels (256 pairs with 12 tiles), in ``crossbar_pairs.tsv``,
- the clock insertion delay of each tile, from the block's ``clk`` port and from the
  tile's clock pin, against the tile's 380 ps cap and the block's 640 ps cap, in
  ``flat_timing.rst``.

Measured figures and estimates
------------------------------

Run R15, the whole sign-off of both levels with flat timing beside it, gave:

- every crossbar pair closes, worst setup +45.4 ps at SS and worst hold +32.4 ps at
  FF, and the block's clock reaches any flop within 520.3 ps at SS with 118.9 ps of
  skew (flat timing);
- the block draws 225.0 mW on the bench's workload at TT, 208.4 mW of it counted in
  the tiles and SRAMs, with a static drop of 1.12% on VDD.

These rest on estimates:

- SRAM timing rests on a typical-only model with a 10% derate in every SRAM path, so
  the block's SS and FF views are estimates wherever an SRAM path sets them;
- SRAM power is what the model's Liberty states plus the 3 mW a macro that the
  specification gives for IR analysis, which sign-off adds to it: about 7.2 mW a
  macro, more than the 3 mW alone;
- every tile copy counts at the power of the tile's own sign-off run, 7.82 mW, which
  is tile 0's activity in the block's workload, so copies that the workload uses more
  or less than tile 0 are counted at tile 0's figure;
- activity comes from a simulation without cell delays, so glitch power is left out.

The first synthesis set NUM_TILES = 12 (run R01), and the first layout an outline
of 555.6 x 348.6 um (run R06).
