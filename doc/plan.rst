Lyskamm-ISP plan
================

Lyskamm-ISP is the dual-stream image stream processor of the camera SoC, hardened as
one ASAP7 macro that runs at 1.6 GHz (625 ps), and at 1.5 GHz (667 ps) as the grade of
releases 1.0 to 1.5. Two raw Bayer streams enter on the west
edge, pass through a chain of stage-element tiles that the configuration maps onto a
central crossbar, and leave on the east edge as RGB. Each stream moves at most one
pixel every two cycles, so every unit works on stream 0 in one cycle and on stream 1
in the next, and both streams keep their full rate through the same hardware.

The block has two levels. ``isp_tile`` is a hardened partition placed ``NUM_TILES``
times. ``isp_top`` holds the tiles, the crossbar, two line-buffer channels with eight
SRAMs each, the stream interfaces and the configuration decoder. What is seen at the
ports and in the registers is specified in the interface note (*Lyskamm-ISP
interface*). This plan says how the block is built, placed and clocked, and derives
its sizes and budgets. Figures for the SoC are collected in the integration notes.

Reference architecture
----------------------

We follow the array described in *CRISP-DS: Dual-Stream Coarse-grained Reconfigurable
Image Stream Processor for HD Digital Camcorders and Digital Still Cameras*. From its
Section II we take stage processing elements joined by a reconfigurable
interconnection and set by context registers, with two independent streams sharing
every element as two threads. From its Section III-B we take the time-division
protocol in which an element holds two context layers and switches between them by
time slot.

We depart from it in these points:

- Every stage element is the same tile. The reference has ten element types in three
  classes (Section III-A). We have one tile type, two line-buffer channels as the only
  memory units, and the stream input and output stages.
- Slots are fixed at the registers by construction. The reference places the two
  streams in their slots with a re-synchronization module (Section III-B). We need
  none, because every unit latency is even and every hop has the same length, and
  each link input checks the stream tag instead.
- The interconnection is one registered crossbar in the spine centre with a hop of
  fixed length, so that the configuration compiler can schedule pixels by it.
- There is no register-file element to join two paths (Sections II and III-A), and
  each tile has one input link. This sets the 4K limit below.
- Each context layer has a pending and an active copy. Configuration arrives in-band
  on the streams and takes effect at a frame start, where the reference has its
  context registers written by a host over the SoC bus (Section II).
- The element isolation of the reference (Section III-B) becomes clock gating of
  every register group.
- The reference is built for HD lines with about 10 Kb of on-chip memory (its
  abstract). Our channels hold four rows of 4,096 samples each in SRAM, 512 Kb in all.

How a pixel moves
-----------------

A pixel enters its stream's input stage at the west end of the spine. The input stage
holds a small FIFO, checks each line and frame against the stream's geometry, and
completes or trims whatever does not fit, so that every frame it sends has exactly
the programmed size. Configuration beats leave the stream here for the decoder.

From the input stage the pixel travels as a link of 82 bits (five samples, valid and
stream tag) through the crossbar to the first unit of its chain, and from unit to unit
until it reaches its stream's output stage at the east end. The units are:

- the line-buffer channels, which turn a raw pixel into a five-row column,
- the tiles, each a fixed chain of window, multiply-accumulate, pixel ALU, lookup and
  output format, every step with a bypass,
- the output stages, which frame the RGB pixels for AXI4-Stream behind a FIFO.

Every move between units is a hop through the crossbar. A hop passes three registers,
the source unit's output register, the crossbar register of the destination and the
destination unit's input register. All selectors and crossbar registers sit together
in the centre of the spine, so that each cycle of the hop covers at most the
distance from a corner tile into the crossbar (see `Timing budgets`_). Tiles register
every link, configuration and reset pin on both sides, so no combinational path
crosses a tile boundary.

The slot rule and every unit latency are in the interface note. In the hardware a
slot is only a cycle parity. Every unit keeps its own parity from the common reset,
and because every unit latency and every hop is an even number of cycles, a pixel of
stream 0 is in stream 0's slot at every register it reaches. Each link input asserts
that the tag of a valid pixel equals its slot, which catches any break of this rule
in simulation.

Tile
----

The tile is a fixed pipeline from its input register to its output register, with
the same latency in every mode. Steps that a mode does not use are passed by
registers of the same depth, so the latency never depends on the setting.

- Window. One 5x5 array of 16-bit samples per stream, shifted on that stream's valid
  pixels under a clock gate of its own. Edge columns are reflected by selecting window
  columns, not by moving data. After a frame's last column the window makes its own
  shifts in the stream's next slots, so that the frame's last centres leave with the
  frame.
- Pre-adders. In 5x5 mode each of the nine lanes sums its mirror-symmetric group of
  one, two or four samples into 18 bits. In 3x3 and matrix modes the lane takes one
  sample.
- Multiply-accumulate. Nine 18 x 12 bit multipliers in carry-save form, then three
  carry-save trees that sum the lanes of each output number exactly in 34 bits, then
  the rounding shift and saturation to 16 bits. The coefficients come from one of four
  banks, chosen by the Bayer phase of the centre pixel.
- Pixel ALU. One operation on each of the three samples: pass, add, min, max,
  absolute difference, shift, clamp or step. The step (B where s >= A, else 0) came
  in release 1.1 as ECO 1, in place of a second pass, and is part of the RTL from
  release 1.2 on.
- Lookup. One 33-knot table per context, with three interpolators that share it. Knot
  selection, difference, product and sum take a stage each.
- Output format. Each of the five link samples takes one of the three results or zero.

Each stage reads the active context of the stream that it holds in that cycle, so
the two context sets are selected by slot, stage by stage, and no context travels
along the pipeline. Multipliers and carry-save trees are cut into stages that close
with LVT cells, so that SLVT is kept for repair after routing.

Line-buffer channel
-------------------

A channel keeps the last four rows of its owner's stream and returns a five-row column
for every pixel. Its memory is eight ``fakeram_256x128`` single-port SRAMs behind the
wrapper ``isp_sram_256x128``:

===========================  ================================================
item                         organization
===========================  ================================================
row slots                    four, row y kept in slot y mod 4
SRAMs a slot                 two, one for even and one for odd blocks
word                         eight samples of 16 bits (a block of eight columns)
column x of slot r           SRAM (r, x[3]), word x[11:4], bits 16 x[2:0] + 15 to
                             16 x[2:0]
reads a block                four words, one per slot, all in the block's SRAMs,
                             at the block's first column
writes a block               one word, into the slot of row y-4 after that
                             slot's read, at the block's last column or the
                             line's last column
accesses per SRAM            at most two in sixteen cycles
===========================  ================================================

A row of 4,096 samples is 512 words, so each slot needs both of its SRAMs, and four
slots fill the channel's 16,384 samples. A block lasts at least eight pixels of the
stream, or sixteen cycles. In that time each SRAM sees at most the read of one block
and the write of one block, so single-port SRAMs are enough, and reads and writes
never meet in one cycle because they fall at different columns of the block. The
SRAM has no write mask, so the eight samples of a block are gathered in lane registers
and written as one word. The slot of row y-4 can take row y because its word for the
block has already been read when the write comes. The rows above the frame and the two
flush rows below it are produced by reflection, from the samples already read, so the
flush rows read the SRAMs and write nothing.

The channel's latency is in the interface note. One arrangement that meets it, and
places the work where the floorplan puts it:

=====  ========================================================================
cycle  step
=====  ========================================================================
0      input register and the column and row counts, at the crossbar end
1, 2   position flags, carried toward the SRAM pairs
3      SRAM input registers (address and enables in each pair channel, the
       write word once for all pairs)
4      SRAM access
5      the read word of each slot registered in its pair channel
6      the sample of the pixel's column picked from each word
7      the four stored rows and the new sample arranged into the five-row column,
       with reflection at the top and bottom of the frame
8      output register, at the crossbar end
=====  ========================================================================

Because the column pick happens in the pair channel, only 16 bits per slot travel
back along the spine. The SRAM Liberty has a typical view only, so every SRAM arc,
and from release 1.6 its setup and hold times too, carries a 10% derate in timing, and
every SRAM figure in this plan is an estimate. The read path is then about 240 ps
from the SRAM clock to its output, and the whole read cycle about 310 ps of the
period. The longest write path is the shared write word, which reaches all four
pairs over up to 180 um. We estimated it at about 250 ps with the SRAM's 55 ps derated
setup, and on release 1.6's first layouts it takes 476 ps from the lane register's
clock, two hold buffers included, with 45 ps to spare at 625 ps (design review, case
64).

Configuration and apply
-----------------------

Configuration packets arrive on the streams, leave the input stage as configuration
beats and go to the decoder at the west end of the spine. The decoder turns a packet
into register writes for the pending registers of the stream that the packet came
on. Writes and apply commands share one pipelined broadcast bus, so an apply can never
overtake a write issued before it. The bus has one write strobe per tile and per top
unit, and the same depth to every unit, so that an apply reaches every unit in the
same cycle. Its stages are placed along the spine so that none spans more than a hop
cycle does. Geometry writes reach every tile on its own strobe as address 128 +
register, so a tile's strobe rises for its own unit only at registers under 128, and a
packet that names or runs on to a higher register of a tile writes nothing there.

At its stream's apply every unit copies that stream's pending registers to its
active registers in one cycle. In the hardware the active copy is a second register
set behind a clock gate that opens only at the apply, so an apply costs no
multiplexer on the data.

Frames and blanking
-------------------

Nothing on a link marks a frame. Every unit counts columns and rows of each stream
against the stream's active geometry, and the counts restart at each apply. The input
stage therefore sends exactly the programmed number of pixels in every frame. It
pads short lines and missing rows with the last sample, drops extra samples and
extra rows, and sets ``err_format`` for each. A frame with missing rows is completed
to its height before the next frame start is taken, so a damaged frame never moves
the framing of later frames.

A stream's settings change only while its pipeline is empty. After a frame's last
pixel the input stage waits the stream's drain time (the configuration register
DRAIN), issues the apply, and releases the next frame start once the apply has
reached every unit. The drain must cover the longest branch that the stream's selects
form from its input stage, including the flush rows of line-buffer channels and the
window shifts of tiles. A branch that does not reach the output stage counts too,
because a unit that is still flushing at the apply spoils the next frame that passes
through it. The interface note gives the rule for DRAIN and the vertical blanking
that follows from it. A sensor with less blanking is held off with ``tready`` low,
and the integration notes give the blanking of the 4K mapping.

Errors
------

Two flags per stream leave the east edge, ``err_format`` and ``err_overflow``. They
are set where the fault is seen and collected in one register per flag at the east
end:

- the input stage sets ``err_format`` for a short or long line, missing or extra
  rows, and a refused WIDTH or HEIGHT,
- a line-buffer channel sets the requesting stream's ``err_format`` when it refuses a
  binding at that stream's apply,
- an output stage sets ``err_overflow`` when its FIFO is full and drops the rest of a
  frame.

The flags are sticky and are cleared by their stream's apply. A flag raised in the
same cycle as the clear stays set, which is how a refused binding survives the frame
start that refused it. A channel's refusal reaches the flag register two cycles after
the apply does, through the channel's bus receiver and its refusal register, so the
register delays each stream's clear by two cycles to meet it. Every set of those two
cycles is kept across the delayed clear, because it belongs to the new frame, and the
other stream's apply two cycles later has its own delayed clear.

Reset
-----

``rst_n`` enters a two-flop synchronizer behind the wrapper ``isp_sync`` at the west
end. The synchronized reset is stretched and then distributed through a register
tree with the same number of stages to every unit, including the register at each
tile's ``rst_n`` pin, so that every unit enters and leaves reset in the same cycle.
The interface note gives the stretch, the seven low edges that every reset needs and
the cycle from which ``s_axisN_tready`` may be high. There is one reset for the block.

Every register is reset synchronously, but not every flop needs a reset gate of its
own. Valid bits, counters, state and the error flags have a reset term. Context and
geometry registers are reset through their write path, because every clock gate that
feeds them takes reset into its enable and their write data is forced to the reset
value. Pipeline data registers and FIFO entries have no reset. Their gates open only
on a valid bit, which reset clears, so they stay shut during reset and nothing reads
an entry or a stage before a valid pixel has written it. The four-state reset run
(``make xcheck``) shows no control output unknown after reset. This keeps the reset
cost to a few gates per register group.

Clock gating
------------

Every register group with an enable is clocked through the wrapper
``isp_clock_gate`` (an integrated clock gate whose test enable is ``scan_en``):

- each stream's window array,
- each context set, pending and active, per register or group of registers,
- each pipeline stage of the tile and the channel, on the valid bit of its stream,
- the FIFO entries, the SRAM input registers and the read word registers,
- the geometry, select and binding registers.

A clock gate sits at the last level of the tree before its flops, so every flop of a
tile passes exactly one gate and the tile's insertion budget below includes it. In
scan shift every gate is open.

Scan
----

The design has full scan with mux-D scan flops. Flops are swapped for scan flops
after the floorplan and stitched by location after a first global placement, each
tile into four chains of near equal length, and the top into sixteen chains that each
take three tile chains and a share of the top's own flops. Mode ``func`` has
``scan_en`` at 0 and mode ``shift`` at 1, both by case analysis, and shift runs at
100 MHz.

============  ======================  ========================
chain         flops (estimate)        flops (first layout)
============  ======================  ========================
tile chain    about 1,600 to 1,900    2,002 to 2,003
top chain     about 5,300 to 6,200    6,493 to 6,644
============  ======================  ========================

The measured figures are from the layouts of runs R02 and R03, with 8,010 flops a
tile and 8,975 in the top.

The top chain holds three tile chains and about 600 top flops. The range follows the
two tile flop estimates in `Sizes and NUM_TILES`_. Every chain crossing between a
tile and the top is a hold path in shift mode with up to the full clock skew, so it
gets hold buffers where the fast corner asks for them. No lock-up latch is needed,
because there is one clock.

Sizes and NUM_TILES
-------------------

``NUM_TILES`` is even, from 6 to 12, and planned at 12. It sets the tile rows and the
crossbar size. The throughput per stream does not depend on it, and fewer tiles only
mean fewer stages mapped in one pass. It is chosen after the first synthesis, before
the outline is frozen, so that the block comes nearest to the planned size.

Our first estimate for a tile was about 6,300 flops and 20,000 other cells (DR-12 in
the design review). We recounted the flops from the registers that the interface note
defines:

==================================================  ============
group                                               flops
==================================================  ============
context registers, 2 streams x (pending, active)    4,388
geometry registers, 2 streams x (pending, active)   104
window arrays, 2 streams                            800
link input and output registers                     164
configuration bus register                          27
column and row counts, control                      about 80
pipeline registers between window and output        about 2,000
total                                               about 7,500
==================================================  ============

A context copy is 1,097 bits, of which the coefficient banks and the lookup table are
1,032. The pipeline figure follows the stage list in `Tile`_ (operands, carry-save
products, sums, lookup stages and the bypass copy of the centre column). The first
estimate allowed about 1,200 flops for the pipeline and left out the other context
registers, so our count is about 1,200 higher. The first synthesis (run R01) decides.

====================  ============================  ==============================
unit                  estimate                      first synthesis
====================  ============================  ==============================
isp_tile              25,000 cells, 6,300 to        26,450 cells and 8,010 flops
                      7,500 flops
isp_top own logic     about 41,000 cells (crossbar  27,541 cells and 8,975 flops,
                      20,000, line-buffer channels  before the layout's repeaters
                      8,000, stream interfaces,
                      FIFOs and decoder the rest)
whole block           about 333,000 to 341,000      344,941 cells and 16 SRAMs
                      cells and 16 SRAMs
NUM_TILES             12 planned                    12, nearest to 333,000
====================  ============================  ==============================

Twelve tiles give 344,941 cells, 11,941 over the planned 333,000, and ten give
288,580, 44,420 under, so ``NUM_TILES`` stays at 12.

The 4K mapping and its limit
----------------------------

A channel holds four rows of 4,096 samples, and a 3,840-wide five-row column needs
15,360 of its 16,384 samples. A channel therefore serves one two-dimensional pass of
one stream, and the block has two such passes in all, one for each stream or two for
one stream. Tiles fed in parallel cannot be joined, because each tile has one input
link. This is a limit of the fixed hardware (16 SRAMs, one input link a tile), and we
accept it.

The 4K mapping of one stream is:

=====  ==============================  ============================================
step   unit                            work
=====  ==============================  ============================================
1      line-buffer channel             five-row raw column
2      tile, window 5x5 or 3x3         demosaic (three results from the window),
                                       with any raw-domain filter folded into its
                                       kernels, black level in its ALU
3      tile, matrix                    color matrix, clamp in its ALU
4      tile, lookup                    tone curve
5      further tiles                   filters along the row
=====  ==============================  ============================================

Steps 3 and 4 can share one tile, because the chain runs MAC, ALU and lookup in that
order. Both streams can run this mapping at once, each with its own channel.

Floorplan
---------

The floorplan is built around the spine. Tiles sit in two equal rows north and south
of an east-west spine that holds the crossbar in its centre, one line-buffer channel on
each side of it, the input stages at the west end and the output stages at the east
end. South tiles are mirrored (MX), so that every tile's link, configuration, reset,
scan and clock pins face the spine.

::

    325 +---------------------------------------------------------------+
        | tile 0 | tile 1 | tile 2 | tile 3 | tile 4 | tile 5 |   (R0)  |
    235 +---------------------------------------------------------------+
        | input 0, decoder, channel 0 logic  |    | ch. 1 logic, out 0 |
        | SRAM band: channel 0, 4 pairs      |XBAR| channel 1, 4 pairs |
        | input 1, reset, channel 0 logic    |    | ch. 1 logic, out 1 |
     90 +---------------------------------------------------------------+
        | tile 6 | tile 7 | tile 8 | tile 9 | tile10 | tile11 |   (MX)  |
      0 +---------------------------------------------------------------+
        0              185                  335                      520

Tile size
~~~~~~~~~

The tile area follows from the cell estimate at 68% utilization. We take the ASAP7
scan flop at 0.365 um2 and an average of 0.100 um2 for the other cells of this
datapath (mostly full adders, XOR gates, AND-OR gates and buffers):

=========================  ===================  ======================
                           first estimate       our recount
=========================  ===================  ======================
flops                      6,300 x 0.365        7,500 x 0.365
other cells                20,000 x 0.100       17,500 x 0.100
cell area                  4,300 um2            4,480 um2
area at 68%                6,320 um2            6,590 um2
tile (width x height)      75 x 85 um           76 x 87 um
=========================  ===================  ======================

The shape is the one that makes the outline 1.6:1 (below). We floorplan with the
first estimate, 75 x 85 um. Our recount moves each side by 1 to 2 um, which the first
synthesis settles. These figures are estimates until then.

The measured tile is 81.216 x 96.66 um at 67.8% utilization (run R05). Its cell area
after the scan swap is 5,094.6 um2, more than either estimate, so the tile grew. It
is also wider than the estimate, because the width is the one that keeps the outline
at 1.6:1 with the measured area (see `Outline`_). The floorplan script rounds the
width to the 0.432 um column step and the height up to whole rows.

A tile has 202 signal pins, all on its spine edge on M5, spread over the whole edge
from about 1.8 um inside each corner and clear of the M5 straps, with the link
inputs to the west and the link outputs to the east of the clock pin.

Outline
~~~~~~~

With six tiles a row, plain channels of 12 um between tiles, and a 5 um core margin:

- width 6 x 75 + 5 x 12 + 2 x 5 = 520 um,
- height 2 x 85 + 145 (spine) + 2 x 5 = 325 um,
- ratio 520 / 325 = 1.60.

Solving the same two lines for a tile of 6,590 um2 gives about 526 x 329 um, still
1.60. The outline is frozen at RTL freeze from the first synthesis.

The first layout with a 75.168 x 104.22 um tile gave 519 x 364 um, only 1.43:1
(run R02). With the measured tile of 81.216 x 96.66 um, channels of 11.664 um (the
12 um limit rounded down to the column step) and a 145 um spine, the outline is
555.6 x 348.6 um, 1.59:1 (run R06). It is frozen with the RTL.

Spine
~~~~~

The spine is three bands:

=====================  ======  =============================================
band                   height  content
=====================  ======  =============================================
north logic band       30 um   input stage 0 and the decoder (west), output
                               stage 0 (east), channel logic, one clock
                               trunk, link wires
SRAM band              85 um   the SRAMs, 84 um tall, with 0.5 um halos
south logic band       30 um   input stage 1 and the reset synchronizer
                               (west), output stage 1 (east), channel logic,
                               the other clock trunk, link wires
spine                  145 um
=====================  ======  =============================================

The logic bands are sized for the stream interfaces and the wires, not for the SRAMs.
The output stages hold the largest group of top-level flops (their FIFOs), about
1,600 um2 of cells for both streams. With one output stage in each 30 um band they
lie within about 40 um of the east edge at about 65% local density, which keeps the
output paths short. The
wires need less: 20 um bands would carry the link wires that do not run over the SRAMs
(see `Link routing`_) on about a fifth of their M4 and M6 tracks.

Each channel's eight SRAMs form four pairs, one pair per row slot, each pair mirrored
(FN and N) so that both SRAMs' pins face a 10 um pair channel between them. The SRAM
is 16.72 x 84 um with all its pins on its left edge on M4. A pair channel holds the
slot's address, enable, read word and column-pick registers, about 170 flops and 250
gates, some 90 um2 of cells in the channel's 840 um2, so pin access on M4, not area,
sets its width.

=============================================  ==========
item                                           width
=============================================  ==========
SRAM pair (16.72 + 10 + 16.72)                 43.4 um
four pairs with 1 um between pairs             176.8 um
spine from the core edge to the crossbar       180 um
crossbar (520 - 2 x 5 - 2 x 180)               150 um
=============================================  ==========

So the die width that six tiles set at 12 um channels is also what the spine needs
for two rows of four SRAM pairs and a crossbar, and the channels between tiles are
at their 12 um limit. The crossbar gets the remaining 150 um of the spine over its
full 145 um height, with no macro under it. With fewer than 12 tiles the SRAM rows
still need about 520 um, so the tile rows are centred and the row ends hold top
logic.

Tile placement
~~~~~~~~~~~~~~

Tile k of the north row (k = 0 to 5) is placed at x = 5 + 87k um, and tile 6 + k of
the south row at the same x, mirrored. Its link pins are then at x = 42.5 + 87k um on
the spine edge. The crossbar index of a tile does not depend on its place, because
every hop has the same length, but the reports name tiles by these numbers.

Link routing
------------

Source and destination registers of the line-buffer channels sit at the crossbar
end of each channel, so channel links stay short. The long links are those of the
outer tiles and of the stream stages. At the west edge of the crossbar the spine
carries the links of tiles 0, 1, 6 and 7 (4 x 164) and the two input stage sources
(2 x 82), 820 link wires. The east edge carries the same number for tiles 4, 5, 10
and 11 and the output stages. Tiles 2, 3, 8 and 9 lie over the crossbar and drop their
links straight into it. To these come the channel's own wires (16 bits a slot back,
the write word and the addresses, about 250), the configuration bus, the reset tree
and the scan chains.

DR-9 in the design review counted 1,312 wires over every cut, as if six tiles sat on
each side of the crossbar. With the tile positions above the worst cut is about 1,130
wires. Over the SRAM band only M6 is free for signals (the SRAM blocks M1 to M4, and
M5, M7 and their via sites over the SRAMs are kept for the SRAM supply). M6 has 1,312
tracks over 84 um, and we let at most about 850 link wires use them (65%). The
remaining 280 or so run in the logic bands, where M4 and M6 offer about 2,200 tracks.
We judge the spine at global route with the congestion map before detailed routing.

Timing budgets
--------------

Every figure here is at SS (0.63 V, 100 C) with the 5% OCV derate and the setup
uncertainty of the specification. We timed a model of each hop path with OpenSTA
from the kit's LVT Liberty at SS and M6 at the flow's extraction values (11.9 ohm/um,
0.176 fF/um), with BUFx12f repeaters every 80 um, a local BUFx6f after the launch
flop, and the selector as an AND-OR tree (AO22, OR4, OR2) behind a 40 um fan-out
net to the sixteen selectors of a source bit. The clock OCV term takes the launch and
capture clock paths as separate from the clock port on (620 ps each), which is the
case for flops on different trunks.

The worst link pin is that of a corner tile, 290 um from the spine centre. We budget
320 um a cycle, which leaves the crossbar registers about 30 um around the
centre. Because the crossbar area is 150 x 145 um, we also timed the far corner of
the crossbar, 440 um from a corner tile's pins.

Source output register to crossbar register:

=========================================  ===========  ===========  ===========
term (ps)                                  budget       model        model
                                           320 um       320 um       440 um
=========================================  ===========  ===========  ===========
clock to output                            85           58           58
repeated wire on M6                        150          145          187
16:1 selection with its fan-out            155          146          146
setup                                      35           19           19
uncertainty                                20           20           20
OCV, data and clock branches               70           79           81
total, of 667                              515          467          511
=========================================  ===========  ===========  ===========

Crossbar register to destination input register:

=========================================  ===========  ===========  ===========
term (ps)                                  budget       model        model
                                           320 um       320 um       440 um
=========================================  ===========  ===========  ===========
clock to output                            85           58           58
repeated wire on M6                        150          170          218
setup                                      35           26           18
uncertainty                                20           20           20
OCV, data and clock branches               50           73           76
total, of 667                              340          347          390
=========================================  ===========  ===========  ===========

Our source figure is lower than the budget, mainly because the scan flop's clock to
output and setup are smaller in the Liberty than the budget assumed. Our destination
figure is about the same, with a larger clock OCV term. Either way the hop closes with
more than 150 ps to spare at 667 ps and 110 ps at 625 ps, even when the crossbar uses its whole area, so we place the
crossbar registers freely within it and do not need a tighter region. Flat timing of
every crossbar pair at both corners replaces these figures.

The outside delays of the stream ports are in the interface note and count from the
mean clock arrival at the port registers, so the inside of each path keeps the rest of
the cycle:

===================================  ============  ===========================
path                                 inside        content
===================================  ============  ===========================
input port to input register         397 ps        input buffer, at most 30 um
                                                   of wire, setup (about 80 ps)
output register to output port       367 ps        clock to output, at most
                                                   30 um of wire, output buffer
                                                   into the load (about 110 ps)
===================================  ============  ===========================

Both keep about 200 ps or more after uncertainty and OCV, provided the port
registers sit at their edge. ``s_axisN_tready`` comes straight from a register, and
``m_axisN_tready`` drives the output register's load enable and the FIFO read, and
through the FIFO's room also the enables of its 32 entry gates, the write pointer, the
count and the overflow decision. The entry gates are its tightest load, since their
clock pins come about 130 ps before the registers' mean arrival (design review, case
65). The port registers of each stream hang on one leaf branch
of the clock, so that their arrival stays close to their mean.

Repair margins
~~~~~~~~~~~~~~

Each level's repair aims past zero so that the block's flat timing keeps what the
level's own timing shows. Releases 1.2 and 1.3 had the tile aim 30 ps past zero,
because flat timing read its ALU compare chain about 25 ps slower in the block than
alone (run R29). Run R41 found the cause. The router's timer, unlike sign-off's, adds
delay for gate inputs that it takes to carry one signal and switch together, and
which gates get that term depends on which tile inputs share a net at the top. Six
of the twelve copies took it on the compare chain's OA332 cells (+9.4 and +10.4 ps)
and read the path 22 ps slower. The layout stages, the views and flat timing now
calculate delays one input at a time, as sign-off does. On release 1.3's layouts
every tile endpoint under 100 ps of slack then reads at most 0.03 ps worse in the
worst flat copy than in the tile's own final stage, and the router's final reading
stays 1.4 to 14.1 ps under sign-off's (R41). The tile's margin is that 0.03 ps taken
up to the flow's 1 ps step, so repair aims 1 ps past zero. The top keeps its 10 ps.

Release 1.5's top carried 20 ps because the flow read crossbar paths up to 18.94 ps
better than sign-off (R53). Run R56 found that difference in the router's own
extraction, which reads other capacitance than sign-off's extraction and no via
resistance of the kit's, and 7 ps more on port paths in reading the constraints before
the wires. The flow now extracts for timing as sign-off does and reads the
constraints after the wires. On R52's layouts every endpoint but the top's output
ports then reads within 0.27 ps of sign-off in setup and 0.82 ps in hold, and the
top's flat timing within 1.06 ps through the tile pins. For 625 ps each margin is the
largest shortfall of ``make endpoint-compare`` at SS (setup) and FF (hold) in both
modes, taken up to 1 ps, plus 1 ps for the movement between layouts at the top and in
the tile's hold. On R52's layouts that gives 3 ps of setup and a 3 ps hold floor at
the top, and 1 ps and 2 ps at the tile. On release 1.6's first layouts (run R59) the
shortfalls are 0.64 ps of setup and 0.28 ps of hold in the tile and 2.06 and 1.53 ps
at the top, so the tile aims 2 ps past zero and stops under 2 ps of hold, and the top
aims 4 ps past zero and stops under 4 ps of setup or 3 ps of hold.

Release 1.6 at 625 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is the same block at 1.6 GHz (625 ps), 800 Mpixel/s a stream at two cycles
a pixel, with release 1.5's function, pins, outline and bench. Every other figure of
the specification stays as it is, so the stream ports keep their budgets in ps and
the inside of each port path shrinks by 42 ps: 355 ps from an input port to its
register and 325 ps from an output register to its port. The hop tables above keep
their terms, and the 515 ps of the source hop's budget leave 110 ps of 625. The clock
caps are in ps and do not move. Sign-off's limit for the registers on port paths is
5% of the period, so it tightens from 33.35 to 31.25 ps. The constraints take the period from one variable, so
the 1.5 GHz grade's hand-off constraints are the same files at 667 ps.

We first laid out both levels at 625 ps with release 1.5's flow unchanged (run R57).
Worst setup slack by group in ps, by the flow's timer in the mode's own constraints:

============================  ================  ==========  ===========  ==========
group                         release 1.5's     trial,      trial,       trial,
                              layout at 625     placement   clock stage  last stage
============================  ================  ==========  ===========  ==========
tile: pre-adder               -38.3             +22.9       +17.2        +11.8
tile: MAC lanes               -38.8             +30.7       +12.5        +14.4
tile: rounding, saturation    -36.9             +22.4       +14.3        +10.1
tile: ALU                     -37.9             +29.2       +15.8        +11.5
tile: lookup                  -36.7             +34.2       +17.5        +11.4
tile: window                  -3.9              +42.7       +18.5        +23.2
tile: contexts                +76.2             +148.0      +126.2       +129.3
tile: clock-gate enables      +27.0             +164.9      +78.7        +80.1
top: tile to crossbar         -4.9              +76.9       +5.1         +38.7
top: crossbar to tile         +61.5             +85.8       -4.1         +67.2
top: configuration to tiles   +74.9             +97.1       +14.5        +86.9
top: into SRAMs               +67.8             +120.5      +69.0        +61.3
top: out of SRAMs             +209.1            +282.9      +207.9       +182.7
top: SRAM clock gates         +141.2            +204.3      +113.1       +117.3
top: clock-gate enables       -5.1              +149.3      -5.5         +19.3
top: stream inputs            +13.3             +70.2       +48.2        +45.4
top: stream outputs           -10.8             +64.7       +2.0         +16.9
top: decoder                  +8.7              +89.5       +18.1        +50.5
============================  ================  ==========  ===========  ==========

The tile's last stage is its final one, and the top's is the routed one, since the
top's final stage stopped 2.2 ps inside its 20 ps margin. Placement reads with ideal
clocks. Inside the tile every datapath group is limited by logic depth: 15 to 19 cells
and 477 to 489 ps of cell delay against 2 to 4 ps of wire, with the launching context
and stage registers clocked 25 to 30 ps after the capturing ones. The repair closed
all of them at a cost of 2.5% of cell area (1.9 points of utilization) and 0.7% more
SLVT cells (3.9% of 35%), so the tile needs no timing lever. The top is limited by the ``m_axisN_tready`` port into
the output FIFO's entry gates and count. Its 300 ps budget leaves 325 ps, four cells
take 94 ps, and the entry gates' clock pins are clocked 133 ps before the registers'
mean arrival, from which the budget counts, with 51 ps of setup at the gate. The router's repair stopped there on its price of area for speed, with the
top's cells on a tenth of its core.

===  ======================================  =====================  ============  ==================================
no.  lever                                   groups it acts on      estimate      judged at, result
===  ======================================  =====================  ============  ==================================
12   Repair may spend 10% of area for 1% of  every top group, most  +5 ps final,  clock stage: worst -5.5 to +19.4
     the period at the top, and goes on to   the port paths into    +0.2 mW       ps; final +22.7 ps flow, +26.7
     the ends within reach                   clock gates                          sign-off (R58). Taken
13   The tile synthesized at high effort,    the tile's size at     -1.3% of      floorplan: 68.5% against the
     for the floorplan's 68 +/- 1%, which    the floorplan; its     cell area,    trial's 69.3%; final +7.1 ps
     the trial's netlist missed (69.3%)      datapath groups        -3 ps         (R58). Taken
14   SLVT by slack in the tile, up to the    tile datapath groups   +20 to +30    not needed: the tile closes on
     cap                                                            ps, +0.3 mW   the trial's repair
15   Useful skew: the FIFO entry gates'      top stream outputs     +20 to +40    not needed after lever 12; the
     clock pins a level lower                and their gates        ps, 0         gated entries' arrival moves the
                                                                                  top's skew
16   RTL retiming inside a stage             tile datapath groups   by path       not needed: no path at 625 ps
                                                                                  calls for it
17   Placement of the MAC lanes and of the   tile MAC lanes, top    under 5 ps    not needed: wire is 2 to 4 ps of
     crossbar registers, link wires on       crossbar               inside a      the tile's paths, and the worst
     wider rules                                                    tile          crossbar pair keeps +52.6 ps
===  ======================================  =====================  ============  ==================================

Each lever is judged at the clock stage, where the trial's worst groups missed, and
at global route before it joins a layout, on the flow's own reading and then on
sign-off's slack check. Lever 12 took the flow's final reading of the top from +17.8
to +22.7 ps for 0.6% of the top's cell area, and the SLVT share of the top's final
layout fell from 7.1% to 3.6%, since the repair sized up in LVT before it swapped.

Lever 13 answers the floorplan check, not a path: at 625 ps synthesis at medium
effort sized the tile's netlist up to 4,624 um2, and at high effort it gave 4,563 um2,
less than release 1.5's. The router's extraction read the top's wires lighter than
sign-off's (run R56), so the layouts now extract as sign-off does, and the margins of
section "Repair margins" follow from release 1.6's first layouts (run R59).

On lever 12's layouts the flat block reads +10.1 ps of setup at SS and +10.2 ps of
hold at FF, both inside a tile, the worst crossbar pair keeps +52.6 ps, the skew is
94.4 ps at SS and 67.0 ps at FF of the 120 ps cap, and the latest flop is 498.3 ps
from the port (R58). Hold at FF after the faster grade's sizing is +9.2 ps in the tile
and +14.8 ps at the top by sign-off. The workload estimate at 625 ps is 6.663 mW for
the tile and 149.9 mW for the block, of which 18.0 mW is the top's own logic, inside
release 1.5's goals of 7.19 and 177.4 mW, which are release 1.6's power budget. The
power grows with the clock. On lever 12's layouts the flow's drop analysis reads
0.895% in the tile against its 1% share and 1.825% at the top against 2% (design
review, case 66).

The layouts that release 1.6 signed off (run R61) read +3.7 ps of setup and +7.5 ps
of hold in the tile and +5.5 and +10.3 ps at the top by sign-off, and +3.6 and +7.5 ps
flat. The worst crossbar pair keeps +9.3 ps of setup at SS and +46.4 ps of hold at FF,
the skew is 99.7 ps at SS, and the latest flop is 515.1 ps from the port. The tile
draws 6.473 mW and the block 146.50 mW on the workload, and the drop is 0.15% in the
tile and 0.90% at the top.

Clocking
--------

There is one clock, ``clk``. Its port is on the west edge at the spine's centre line.
The SRAM band fills the middle of the spine, so the port net splits in the west core
margin into two short risers, one to each logic band, and a trunk of large buffers
runs east on M6 in each logic band, not over the SRAMs. At the crossbar each trunk
feeds a balanced tree to the clock pins of its row's six tiles and to the spine's own
register groups.

Insertion delay budget at SS:

==========================================  ==========  ==========
part                                        budget      cap
==========================================  ==========  ==========
port to tile clock pin (top)                370 ps
tile clock pin to any tile flop             250 ps      380 ps
port to any flop                            620 ps      640 ps
skew between any two flops                  90 ps       120 ps
==========================================  ==========  ==========

The farthest tile pin is about 550 um from the port along any tree. We timed a trunk
of that length with OpenSTA as above. On minimum-width M6 with BUFx12f every 80 to
90 um it takes about 295 ps, or 310 ps derated, which would leave 10 ps of the 320 ps
budget for the branches. On M6 at double width and double spacing it takes about
250 ps, or 262 ps derated, leaving about 60 ps. The trunks therefore use that wide
rule. DR-11 in the design review gave 251 ps derated over 530 um for this path, with
less delay in the repeaters than the Liberty gives. Our figure for 530 um on minimum
width is about 298 ps.

Skew is shared as follows. The top tree brings the clock to the twelve tile pins
within 30 ps of each other (290 to 320 ps), and each tile tree spreads its flops over
60 ps (240 to 300 ps), so tile flops lie between 530 and 620 ps. The spine's register
groups hang at a depth that places them in the same window, which costs delay buffers
for the registers near the port. That gives 90 ps of skew against the 120 ps cap, and
every flop within 620 ps of the 640 ps cap. A tile whose tree exceeds 300 ps is fixed
inside the tile.

Release 1.4 builds both trees of x4 to x12 buffers to save power (section "Power").
The tiles' own trees then took 193 ps at SS and the top's tree 325 ps to the latest
tile pin (run R44), so the split moved: the tile keeps 250 ps of its 380 ps cap, and
the top's branch takes the 370 ps that the 620 ps budget leaves. The flow's clock
report holds the branch to that budget, and every flop to the caps. In flat timing of
R44 the tile pins lie at 315 to 322 ps, every flop within 523 ps of the port, and the
skew is 109.4 ps at SS, over the 90 ps share above and inside the 120 ps cap.

Release 1.5 states the skew share with the derates in it, since the skew is read as
the latest late arrival less the earliest early one over every flop, and a flop's
own early and late arrivals lie about 55 ps apart at SS. Of the 120 ps cap, the
derates take 60 ps, the top tree's spread over its registers and the tile pins 40 ps,
and the tile's own tree 20 ps (its builder's limit is 40 ps, and it builds about
19 ps). Each level's clock report and flat timing hold the sum to the cap. On the
first layouts of release 1.5 the flat skew is 100.2 ps at SS (run R49), with the top
registers' early arrivals spread over 39.6 ps and the tile trees' over 18.8 ps.
On the layouts that release 1.5 signed off (run R52) it is 87.6 ps at SS and
63.2 ps at FF. On release 1.6's layouts of lever 12 (run R58) the tile's own tree
spreads over 23.8 ps at the clock stage, over its 20 ps share, and the top registers'
early arrivals over 32.9 ps, so the flat skew is 94.4 ps at SS and 67.0 ps at FF,
inside the cap (design review, case 68).

The per-tile insertion delay at SS and FF is reported against both caps, and until
that report exists these figures are estimates. On the routed top (run R06) the
clock reaches the latest tile pin in 296 ps and the latest flop in 511 ps at SS, the
tiles' own trees take up to 212 ps, and the skew over every flop is 112 ps.

Layers, power and threshold voltage
-----------------------------------

=========  ====================  ==================================================
level      signals               supply
=========  ====================  ==================================================
isp_tile   M1 to M6              rails and straps inside, supply pins on M6
isp_top    M1 to M7              M8 and M9 straps over the block, M7 straps down to
                                 the tiles' M6 pins, M5 and M7 straps down to the
                                 SRAMs' M4 supply pins
=========  ====================  ==================================================

Over a tile the top routes signals on M7 only. Over an SRAM it routes signals on M6
only.

The static IR drop limit of 3% per rail is shared between the levels, because their
drops add. We give the tile 1% and the top 2%. At the typical supply of 0.7 V that is
7 mV inside a tile, measured from its M6 pins, and 14 mV in the top grid from the M9
straps to the tile pins, SRAM pins and top cells. For the analysis each SRAM draws
3 mW (about 4.3 mA), 48 mW for the sixteen. Tile and top power come from the workload
run. The workload gives 7.8 mW for one tile at TT (run R05) and 225 mW for the block,
208 mW of it in the tiles and SRAMs (run R12). On that workload the top's drop is
1.12% (run R12). The vectorless analysis of run R06, at 82 mW a tile and 1,156 mW for
the block, gave 1.74% and bounds the drop for a busier mapping.

SLVT cells may be at most 35% of the cells of each level, and LVT is unrestricted. We
synthesize with LVT only and replace cells by SLVT after routing, by slack, starting
with the tile multipliers. The crossbar and clock figures above close with LVT.

Power
-----

Release 1.3 draws 8.69 mW a tile and 238.7 mW for the block on the workload at TT
(run R38; run R40 rebuilt the same final layouts and gave the same figures). The
workload is the main bench's ``+test=workload``: 49,850 cycles of the period (667 ps
up to release 1.5, 625 ps from release 1.6), reset and
configuration included. Sign-off simulates tile copy 0 for the tile's figure and
counts every tile copy at the top at that figure. The tables below come from
``scripts/power_breakdown.py`` on R40's per-instance power and
``scripts/clock_gate_duty.py`` on the same workload.

Sign-off counts the tiles as macros at the top, as it does the SRAMs, so the block's
``power_mw - macro_power_mw`` is the top's own logic: 19.90 mW of 238.66. The SRAMs
draw 114.53 mW, 66.53 mW by their Liberty view and 48.0 mW by the locked 3 mW a
macro, and the tiles 104.23 mW.

Tile, by group and kind (mW):

=============================================  ======  ========  =========  =======  =====
group                                           cells  internal  switching  leakage  total
=============================================  ======  ========  =========  =======  =====
clock tree ahead of the clock gates                76     1.002      0.683    0.003  1.688
clock tree behind the clock gates                 489     0.559      0.547    0.038  1.145
clock gates                                       175     0.154      0.013    0.004  0.171
flip-flop clock pins (estimate)                     .     2.252          .        .  2.252
flip-flops, the rest                            8,058     0.635      0.293    0.041  0.968
combinational                                  45,887     0.836      1.569    0.056  2.461
total                                                     5.438      3.105    0.143  8.685
=============================================  ======  ========  =========  =======  =====

The clock network (tree, gates and the flip-flops' clock pins) is 5.26 mW, 60.5% of
the tile. The tree's switching power holds the loads of its nets, the flip-flops'
clock pins included. The clock pins' internal power is estimated from each
flip-flop's clock-pin tables in the typical Liberty and its clock activity, since
the per-instance power does not separate it; on the 1,428 clocked flip-flops whose
data never toggles the estimate is within 3% of the table. Leakage is 1.6% of the
tile.

Tile, by unit (mW): clock tree 2.83, pre-adders 1.62, MAC 1.37, lookup 0.66, window
0.59, ALU 0.59, stage 1 stream bit 0.29, input register 0.26, context 0.15 (4,492
flip-flops), spares 0.09, output register 0.08, formatting 0.07, configuration bus
register 0.05, port buffers 0.03. Each unit holds its flip-flops' clock pins and its
logic.

Tile, by threshold flavour: 28,599 LVT cells draw 4.55 mW with 0.047 mW of leakage,
and 3,786 SLVT cells 4.14 mW with 0.095 mW. The SLVT figure holds the whole clock
tree (565 buffers) and 109 of the 175 clock gates.

Top's own logic, by group (mW): clock tree ahead of the gates 5.93 (278 cells),
behind the gates 2.40 (811), clock gates 0.30, flip-flop clock pins 3.31, flip-flops
otherwise 1.37, combinational 6.60. By unit: clock spine 8.33, crossbar 5.48, line
buffers 3.09, stream stages 2.51, decoder 0.25, spares 0.14, reset 0.06. By flavour:
46,951 LVT cells 9.75 mW (leakage 0.08), 8,093 SLVT cells 10.15 mW (leakage 0.24).

Clock gating on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate of both levels is an ``isp_clock_gate`` of the RTL; synthesis adds
none. A gate's duty is the share of workload cycles in which it passes the clock,
counted in the RTL run and read again from sign-off's activity (they agree to
0.0002).

=============================================  =======  ===========  ========================
gate group                                     flops    duty         loads when
=============================================  =======  ===========  ========================
tile pre-adder, MAC, lookup, ALU, format and   2,507    0.329        a stage holds a valid
output stages                                                        pixel
tile window, stream 0 and stream 1             816      0.329 and 0  its stream shifts
tile context registers (158 gates)             4,492    0.0007       reset and writes
top crossbar destination data                  1,088    0.276        its route is enabled
top line-buffer info pipeline                  576      0.493        a line-buffer beat
top line-buffer words, lanes, addresses        1,408    0.04         an SRAM access
top output stage entries                       3,200    0.010        an entry is written
top input stage entries                        152      0.084        an entry is written
=============================================  =======  ===========  ========================

The top's rows are its largest groups, 6,424 of its 8,126 gated flip-flops. In the
tile 7,815 of 8,058 flip-flops sit behind a gate, and the flip-flops see 14.9%
of a free-running clock's edges. The 243 ungated ones: the configuration bus and
input data registers (105), which have no enable and load every cycle while each bit
changes in about 5% of cycles; the window counters with a synchronous reset (52);
valid and strobe bits that must fall the cycle after they rise (20); stream and
phase bits that change every cycle (17); the reset copy; and the 48 spare flops,
which run on the free clock so that an ECO can take them. At the top 8,126 of 9,047
flip-flops are gated and see 19.9% of the edges. Its 921 ungated flip-flops are
one-cycle qualifiers (443, 256 of them the crossbar's slot sources), counters,
pointers and flags with a synchronous reset (310), spares (72), the reset
synchronizers (39), the AXI input registers (38) and phase bits (19). The SRAMs'
clock pins run free, and 64.4 of their 66.5 mW Liberty power is clock-pin power.

Six tile copies (3 to 8) carry no pixel in the workload and see 3.1% of the edges, so
sign-off's count of every copy at copy 0's power overstates the block for this
workload. That is sign-off's rule, and the figures here keep it.

Recovery plan
~~~~~~~~~~~~~

The tile needs 1.04 mW (12%) and the top's own logic 2.39 mW. The breakdown puts 60%
of the tile in its clock network and 42% of the top's own logic in its clock spine,
and leakage at 1.6%, so the levers that act on the clock tree come first. Each is
judged on the workload power estimate of the stage where it acts and then measured
by sign-off's power check before it joins the next run.

===  ============================================  ==========  ==========  ================================
no.  lever                                         estimate    measured    risk
===  ============================================  ==========  ==========  ================================
1    Tile setup margin back to what its cause      0.1 mW      0.03 mW     SLVT share falls; flat setup
     needs (section "Timing budgets")              tile        tile        inside a tile must stay >= 0
2    Clock buffers of x4, x8 and x12 in place of   0.8 mW      0.84 mW     insertion and skew grow, the
     x12 and x16f, at both levels: the tree's      tile,       tile        top's branch to the tile pins
     buffers hold 1.56 mW of internal power and    2.5 mW                  lengthens, hold between the
     about 1,000 fF of input pins in the tile      top                     levels moves in both modes
3    Clock leaf slew aim from 50 to 60 ps at SS,   0.15 mW     0.18 and    clock slew limit 60 ps at TT
     then 70 ps in the tile: fewer leaf buffers    tile        0.23 mW     (37.9 ps measured); the clock
                                                               tile        gates' enable setup shrinks
4    Power recovery on the global routes and on    0.1 mW      0.12 and    hold; setup is kept at the
     the extracted wires: downsizing where slack   tile,       0.11 mW     margin by the repair
     allows (logic and flip-flops draw 3.4 mW)     0.3 mW top  tile
5    Clock tree in LVT: the tree's leakage is      0.04 mW     -0.11 mW,   slower edges and more buffers
     0.04 mW                                                   rejected
6    RVT where slack allows: LVT leakage is        0.04 mW     not tried   a third flavour in views and
     0.047 mW a tile                                                       GDS for under 1%
7    Clock-gate enables for the 105 ungated bus    0.1 mW      not tried   an RTL change, with its review
     and input registers                                                   and equivalence
8    Operand isolation at the pre-adder, whose     up to 0.5   not tried   an RTL change; the stream bit
     input select changes every cycle (82% fewer   mW                      must change only with a valid
     bit changes in a scratch copy)                                        centre
===  ============================================  ==========  ==========  ================================

The order of trial was 1 to 5 (run R42 for the tile, R43 for the top). Release 1.4
takes levers 1 to 4, which meet both goals without an RTL change, so levers 7 and 8
stay for a later release, where they come first (design review, cases 45 and 46).

The SRAMs' free clock (64.4 mW) lies outside both goals, and gating it is an RTL and
timing change of the line buffers that this release does not make. The spare
flip-flops (0.09 mW a tile) stay on the free clock, as the spare plan needs.

Release 1.5 levers
~~~~~~~~~~~~~~~~~~

Release 1.5 aims at 177.4 mW for the block (20% under release 1.4's 221.8 mW, run
R44) and 7.19 mW for the tile (5% under 7.564 mW), counted as before. Each lever
below answers a line of R44's power report (``runs/reports/release-1.4/power_isp_*.txt``
and ``clock_gates.txt``), is judged on ``make power-estimate`` at the stage where it acts,
and then joins a layout. The order of trial is the order of the table.

===  ===================================  =================================  =============  ===================================
no.  lever                                report line that calls for it      estimate       risk
===  ===================================  =================================  =============  ===================================
9    Clock gate at each line-buffer SRAM  "28 macro clock pins (0 behind a   -60 mW block   SRAM clock later by a gate delay;
                                          gate)"; SRAMs 66.5 mW by their                    enable timing; scan and reset
                                          Liberty view, 64.4 mW of it on                    behaviour
                                          the clock pins, accessed in 4%
                                          of cycles
8    Operand isolation at the pre-adder   "pre-adders 1.484 mW", 19.6% of    -0.5 mW tile   stage-2 select must equal the
                                          the tile; ``preadd.stream``                       stream in every loading cycle
                                          changes in every cycle
7    Clock gates for the tile's input     "input register 0.245",            -0.2 mW tile   the window's own shifts take in
     and bus registers (105 flip-flops)   "configuration bus register                       the held sample
                                          0.051"; ``input_data`` and
                                          ``bus_*`` load in every cycle
10   Bus stage for each tile column       R44 pass 2: setup -28.8 ps on      +0.2 mW block  156 more flip-flops at the top
     (timing, not power)                  ``cfg_data`` of the far tiles
11   Operand isolation at the MAC's       "MAC 1.321", "lookup 0.631",       -0.4 mW tile   the held stream must equal the
     rounding, the ALU and the lookup     "ALU 0.505"; their stream selects                 stream in every loading cycle
                                          change in every cycle
===  ===================================  =================================  =============  ===================================

Levers 7 to 9 together would take the tile to about 6.9 mW and the block to about
155 mW. Lever 9 alone meets the block's goal, so it comes first. The tile's goal needs
levers 7 and 8.

SRAM clock gate. Each SRAM takes its clock through an ``isp_clock_gate`` placed beside
it. The enable is the line buffer's registered chip enable, which is high exactly in
the cycle before the edge at which the SRAM reads or writes, so every access gets its
edge and no other edge reaches the SRAM. The enable leaves a flip-flop at the start of
the cycle and settles long before the gate's latch closes. Between edges the SRAM
holds its last read word. The word registers take read data only in the cycle after a
read, as in release 1.4, so the held word is never used. At reset the chip-enable
register is cleared, so from the first reset edge the gate is shut and the SRAM sees
no edge until the first access. In scan shift the gate's test enable opens it, as every gate of the design;
the SRAMs are not scanned and see the shifted chip enable, as they did on the free
clock. A frame start with a new width changes only which blocks are read, not the
enable's timing. Two accesses of one SRAM come at least two cycles apart, since
stage 3 holds a pixel only in its owner's slots, and each gets its own edge. One word
is read and then written two cycles later where a row's last block has two columns,
after the word register has taken the read, and at WIDTH 8 a row writes its only
block two cycles before the next row reads it. The gate adds its delay (63 ps at SS on release 1.6's first layouts) to the SRAM's
clock, which costs hold into the SRAM (50 ps on every input) and setup from its read
data. The flow takes the gate's clock pin, not the SRAM's, from three levels above the
nearest ungated leaf, as it took the SRAM's. Taken a level higher to make up for the
gate, the hook-ups loaded nets next to the trunk and raised the top's skew at the clock
stage from 115.9 to 151.5 ps, so the SRAMs are now clocked about with the registers
(444.7 to 477.2 ps early at SS, against 402.6 to 446.8 in release 1.4) and hold repair
covers their 50 ps of hold. Setup into the SRAM and from its read data to the word
registers had over 150 ps to spare in release 1.4 on the typical-only model with its
derate.

Operand isolation. The pre-adder selects one stream's window, border and shape by the
stage-1 stream bit, which changes in every cycle, so its adders switch in every
cycle although stage 2 loads only with a valid centre (duty 0.33). The select now
follows the stream bit only in a cycle with a valid centre and otherwise holds the
stream of the last valid centre, which a register on the stage-2 gated clock keeps.
The coefficient select of stage 3 takes the same register in place of the free
stream pipeline bit, which equals it whenever stage 3 loads.

Input and bus registers. The tile's 80 input data flip-flops load only with a valid
link pixel, and its 25 bus stream, address and data flip-flops only with a write or
an apply on its bus. The crossbar's destination registers load in every slot of an
enabled route, valid or not, so a tile's link data does change without a valid, and
the gated register then holds an older sample than the free one did. Without a valid
the input data is read only by a window shift of the tile's own at the end of a
frame, into a column that the border reflection never reads. The input tag bit feeds
only the slot assertion and stays as it is. Both enables come straight from tile pins
into a clock gate, whose clock pin is a gate delay ahead of the flip-flops, so these
pins lose about that much of their input budget.

The select adds a mux level ahead of the pre-adders' 400 inputs, and it can glitch
when the stream bit and a centre's valid change on the same edge. The workload's
activity is counted without delays, so neither the estimate nor sign-off's power
sees such glitches.

MAC, ALU and lookup. The MAC's rounding takes its shift by a stream register that
loads with the stage-7 sums, and the stage-8 register passes that stream on with the
samples. The ALU selects its operands and the lookup its knots by the stream that
arrives with their input samples, a register of the stage before, so neither needs a
select mux. A first version selected through a mux, as the pre-adder does, and its
tile held 69.2% of the core at the floorplan, over the floorplan check's 68 +/- 1%.

Trials
~~~~~~

Each lever was judged on the workload estimate at the clock stage, where it acts,
and then measured by sign-off's power check on the final layout:

=======================================================  ============  ===========  ============
tile (mW)                                                estimate      sign-off     at the
                                                         4_clock                    floorplan
=======================================================  ============  ===========  ============
release 1.4 rebuilt (run R48)                            7.846         7.564        68.0%
lever 7 alone                                            7.701         --           67.9%
lever 8 alone                                            7.082         --           67.9%
levers 7 and 8                                           7.163         7.117        67.9%
levers 7, 8 and 11, ALU and lookup through a mux         6.335         6.152        69.2%
levers 7, 8 and 11, ALU and lookup by held registers     6.689         6.534        68.7%
the same with the tree's skew limit at 40 ps             6.325         6.094        68.7%
=======================================================  ============  ===========  ============

Lever 8 saved 0.76 mW against an estimate of 0.5, lever 7 0.15 against 0.2, and lever
11 0.47 to 0.83 mW against 0.4, depending on the tree. The trees of these netlists
came out with 690 to 790 buffers against release 1.4's 329, because the builder,
held to 10 ps of skew, balanced the context registers' small gated branches with
chains of x4 and x8 buffers. The tile's share of the skew is 60 ps, so its limit is
now 40 ps, which left 419 buffers and 18.8 ps of skew in the tree. At the top, lever
9 took the clock-stage estimate from 222.3 mW (R48, tile at 7.564 mW) to 153.3 mW
(tile at 7.117 mW), of which about 63 mW is the SRAMs' clock pins.

Not taken: the last shared bus stage's payload gate still opens on tile writes,
which configuration writes make rare (under 0.1% of workload cycles), so narrowing
it would save microwatts for one more enable to prove. Nor the top's one-cycle
qualifiers and counters (310 and 443 flip-flops),
whose clock pins draw about 1 mW and whose gates would need an enable each, and a
tile-wide gate for unmapped tiles, which sign-off's count of every copy at copy 0's
power would not show.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that a fix
found after the masks are made can be done by a metal-only ECO. Release 1.1 had no
spares, and ECO 1 (the ALU step) needed 122 new cells in free sites and a new set of
masks for every layer.

What the spares are for
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix in a block like this one is small and local. We plan for four kinds:

- A changed condition, such as a decode term or a compare that must also hold in one
  more case: a NAND2, NOR2, AOI22 or OAI22 rebuilds a term of up to four inputs, and
  an XOR2 turns an equality into its complement.
- An extra qualifier on an enable, such as a clock-gate enable that must also wait
  for a flag. Every context gate's enable holds the gate open during reset
  (``|| !reset_n``), so the qualifier must keep that term: ENA' = ENA & (q | reset),
  an OAI22 (A1 = q, A2 = reset, B1 = B2 = ENA) and an inverter. An island serves one
  such fix.
- An inverted flag or strobe: an inverter, or an XOR2 where the inversion must follow
  a register bit.
- One more pipeline register on a control or flag path that misses timing after a
  fix: a spare flip-flop and an inverter, because the flop has only the QN output,
  with a buffer for a long wire. A register that must hold (on a gated path, since
  spare flops are clocked every cycle) also takes the AO22 as a 2:1 select and a
  second inverter for the select.

There is no tie-high cell. A fix that needs a constant 1, such as an unused NAND2
input, takes it from an inverter on the tie net.

A change of the size of ECO 1 (a new operation in a 48-bit datapath) is beyond spare
cells and still needs a base-layer revision.

Islands
~~~~~~~

Spares sit in islands of 16 cells in two adjacent rows, the same mix at both levels:

==============  =====  =========  ================================================
cell            count  width, um  use
==============  =====  =========  ================================================
INVx2           3      0.216      inverted flag, flop output, select complement
BUFx2           1      0.270      long wire after a fix
NAND2x1         2      0.324      condition, enable qualifier
NOR2x1          2      0.324      condition
AOI22x1         1      0.540      four-input condition, qualifier with inversion
OAI22x1         1      0.540      four-input condition
AO22x1          1      0.486      2:1 select
XOR2x1          1      0.648      programmable inversion, compare
SDFHx1          2      1.350      one more register
TIELOx1         2      0.162      input ties, one for each row of the island
==============  =====  =========  ================================================

An island holds 14 spares and two tie cells, 7.45 um of row, and takes 2.01 um2.
Every cell is LVT, as the design's own logic is. A fix is judged with LVT spares,
because a swap to SLVT changes the implant masks and is no longer metal-only. The flop
is the design's own scan flop. A pipeline register costs the flop and one inverter,
and a holding register the flop, the AO22 and two inverters, so an island's second
flop can then only be used where its inverted output serves.

- Every input of a spare, the flops' D, SI and SE included, is tied low through the
  tie cell of its row. Outputs are left open. A fix reconnects inputs from the tie net
  to the logic and takes the output, in metal only.
- Spare gates and tie cells, and the tie nets, are dont_touch, so that repair neither
  sizes nor removes them. Spare flops are not, because the tree builder stops on a
  dont_touch sink. The supplies are joined before dont_touch is set, because the
  global connection passes over a dont_touch cell. A metal-only ECO must lift
  dont_touch from the cells and the tie net that it reconnects, and set it again on
  the rest.
- The spare flops' clock pins join the level's clock net before the tree is built.
  The builder then balances them with the functional registers, so that a flop taken
  into use sits on a leaf of the tree. A fix can't add a balanced clock branch in
  metal. The spare flops are ungated, so they arrive later than gated registers
  nearby (about 15 to 35 ps in the tile), and a fix reads the flop's own arrival from
  the layout's timing. The cost is 48 clock pins a tile and 72 at the top, under 1% of
  either level's sinks, clocked every cycle. The sign-off power of release 1.2 against
  release 1.1 shows it.
- Spare flops are not on a scan chain. The chains, their lengths and the shift runs
  stay those of release 1.1, and no chain passes through a flop whose D is a tie. A
  spare flop taken into use is a non-scan flop for test generation unless the ECO
  links its SI and SE into a chain, which it can do in metal. That changes the
  chain's length, and its polarity from that flop on, because the flop has only QN.
  In the tile the change repeats in all twelve copies and so in every top chain, and
  the test patterns are generated again either way.

Grid and reach
~~~~~~~~~~~~~~

Islands stand on a regular grid over each level's placeable area. The distance of a
cell from an island is measured as on the router's grid: the x distance plus the y
distance from the cell's centre to the island's box.

=============================  ======================  ============================
item                           isp_tile                isp_top
=============================  ======================  ============================
placeable area                 core, 79.488 x 94.500   spine core, 552.960 x 144.990
grid                           4 columns x 6 rows      12 columns x 3 rows
pitch                          19.872 x 15.750 um      46.080 um, rows on the band
                                                       and spine centre lines
islands                        24                      36
spares                         336                     504
synthesized cells              26,738                  27,551
spares a synthesized cell      1.26%                   1.83%
tie cells                      48                      72
spare area                     48.3 um2                72.4 um2
reach, to the nearest island   20 um                   65 um
=============================  ======================  ============================

In the tile every grid point gets an island. A cell lies at most half a pitch from
its island's centre each way, 9.94 + 7.88 = 17.8 um, and we allow 20 um for an island
that the site search moves off its point (below). The search moves the tile's islands
at most 1.6 um, around taps.

In the top the three rows lie on the centre lines of the north logic band, the spine
and the south logic band. The band rows get 24 islands. On the spine's centre line
four points fall in the crossbar, and the other eight fall on SRAMs, from where the
search moves each along its rows to the nearest free sites, at most half a column
pitch away. That gives six register channels between SRAM pairs, 14 to 18 um from
their points, and the logic at the west and east ends of the SRAM band, about 3 um
from theirs. A band cell is at most 23.0 + 15.3 = 38 um from its island, and a
crossbar cell halfway between rows at most 23.0 + 28.6 = 52 um. The cells of the two
register channels that no point reaches, the westmost of channel 0 and the eastmost
of channel 1, are served by the band islands above and below them. On release 1.1's
placement the farthest such cell lies 51 um from an island. We state 65 um.

A fix wires to the island and back, with an x1 spare as the driver. In the tile that
is at most about 40 um of wire and 20 ps at SS. At the top's 65 um reach it is up to
130 um. Over the SRAMs only M6 is free, and 130 um of M6 (11.9 ohm/um, 0.176 fF/um)
driven by an x1 gate takes about 50 to 70 ps at SS (estimated, not timed), which a fix
on a control path can take and one on a crossbar hop can't.

The 1 to 2% share of spares follows from these grids and the island mix. It is 1.26%
in the tile and 1.83% at the top, of the synthesized cells. Of the routed layouts'
functional cells, which include the tree, repair and hold buffers, it is about 1.0%
in the tile and 0.9% at the top.

Flow step
~~~~~~~~~

Spares are made by the placement stage of each level, after global placement and
scan stitching and before design-rule repair, by ``insert_spare_islands`` in the
flow's common procedures:

#. The grid points come from the core area and the level's columns and rows.
#. For each point, the island's two rows are those nearest the point. The procedure
   collects what already stands in them, the taps, macros with their halos, tiles
   and earlier islands, and places the island at the free sites nearest the point,
   along the rows and, failing that, in the rows above and below, up to half a pitch
   away. No coordinate is typed in.
#. The cells are created, placed and locked in the rows' orientation, tied and
   clocked. Once all islands stand, the supplies are joined and dont_touch is set.

Detailed placement then legalizes the functional cells around the islands, and the
tree, the power grid and the fill all see them. The tile's outline stays at release
1.1's. Its functional cells start at 68.1% of the core, the 68% of the floorplan
with ECO 1's cells, and at 68.7% with the spares (48.3 um2 in 7,511.6 um2).

``make spare-census`` counts the spares in each level's final layout: islands,
spares of each cell type, tie cells, their ties, clocks and supplies, and the largest
distance from a functional cell to an island. It fails where a count differs from
this section's or the reach exceeds it.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO starts from this release's final database, lifts dont_touch from
what it reconnects, moves spare inputs from their tie nets to the logic and takes
their outputs, and routes the changed nets again. It must not repair, size, place,
legalize or fill. Its sign-off configuration takes this release's final layout as
the start of a ``[frozen]`` table that keeps the placement, with goals of no cell
added, moved or removed, so the check shows that only wiring changed. Hold fixes in such an
ECO can use only the spare buffers. ECO 2 (release 1.3) is the first such ECO, planned
in the next section.

ECO 2 patch plan
----------------

ECO 2 makes release 1.3 from release 1.2's final databases in metal alone, with two
changes that the customer asked for after the masks were made:

- Tile. A MODE write (tile register 0) with MODE[1:0] = 3 or MODE[3:2] = 3 is
  refused, and that stream's pending MODE keeps its value. Reserved settings give
  unspecified results, so a stream must never run them. The kernel setting with the
  window off stays reserved and is taken as before.
- Top. A WIDTH or HEIGHT write with bit 0 set is refused as an out-of-range one is,
  with err_format set at once and again at the stream's next apply. The output
  compressor codes 2 x 2 blocks and needs even geometry.

We wrote this plan from release 1.2's routed netlists (the final DEFs, checksums
a8c4d0988f90 and 267347f2c56b) and their timing at SS and FF in the router's own
analysis. The netlists name registers after the RTL but not gates, so each net below
was found by simulating the cone from random register states and comparing every net
with the RTL's term (8,192 states at the top; the tile's cone was read by hand).

Tile: MODE refusal
~~~~~~~~~~~~~~~~~~

Each stream's MODE clock gate takes its enable from one AO32:

===========================  ================================================  ==============
cell or net                  function                                          place (um)
===========================  ================================================  ==============
``_29932_`` (AO32x1)         stream 0 gate enable: A1 stream 0 write           42.2, 34.8
                             (``_08196_``), A2 address[3:0] = 0
                             (``_08215_``), A3 address[7:4] = 0
                             (``_08197_``), B1 = B2 = not reset_n
``_29933_`` (AO32x1)         stream 1 gate enable: A1 ``_08215_``, A2          42.1, 33.2
                             ``_08197_``, A3 stream 1 write, B reset term
``_08197_``                  address[7:4] = 0, AND4 ``_29786_``, 14 loads      41.5, 27.5
``_00313_`` to ``_00316_``   bus data bits 0 to 3, inverted (the bus data      41.2 to 42.6,
                             flops' QN), 3 to 5 loads each                      5.4 to 22.1
===========================  ================================================  ==============

The refusal qualifies the shared address term, so one patch serves both streams and
leaves the reset term (B1, B2) where it is:

- ``spare_06_oai22_0``: A1 ``_00314_``, A2 ``_00313_``, B1 ``_00316_``, B2
  ``_00315_``, Y new net ``eco2_mode_reserved``. With inverted inputs the OAI22 gives
  (d1 d0) + (d3 d2), the reserved setting.
- ``spare_06_inv_0``: A ``_08197_``, Y new net ``eco2_upper_address_n``.
- ``spare_06_nor2_0``: A ``eco2_upper_address_n``, B ``eco2_mode_reserved``, Y new net
  ``eco2_mode_address``, which is address[7:4] = 0 with a setting that isn't reserved.
- Cut ``_29932_/A3`` and ``_29933_/A2`` from ``_08197_`` and put them on
  ``eco2_mode_address``.

The RTL's check reads the context's data input, which is the tile's bus data
register, and the patch reads the same flops' QN outputs, so the two agree in every
cycle, reset included.

Island 06 (48.3 to 50.5 um, 24.6 um) is the nearest to the bus data nets' loads and
to ``_08197_``'s driver: 6.3 to 8.2 um to each input net and 14.6 and 16.1 um to the
two AO32s, about 70 um of new wire. Islands 05 and 10 are 4 to 10 um farther from one
side or the other.

At SS the path through ``_29932_/A3`` has 293.8 ps of slack in release 1.2, and
through ``_29933_/A2`` 293.7 ps; the bus data nets' worst paths have 206 to 260 ps.
We estimate the OAI22 and NOR2 at 30 and 25 ps at SS and the wire at 0.5 ps/um behind
x1 drivers, so about 225 ps after the patch. Hold at FF through the AO32s is 94.5 ps
or more in release 1.2. The new paths start at the bus data flops instead, whose
clock leaves differ, and pass the OAI22, the NOR2 and the AO32, so we expect their
hold far above the 8 ps margin rather than at a given figure.

Top: odd WIDTH and HEIGHT
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder's range check has been merged by synthesis into two nets:

=============  ==================  ===========================================  ==========================
net            driver              function                                     loads
=============  ==================  ===========================================  ==========================
``_25187_``    AO21 remap16420     WIDTH or HEIGHT outside its range (exactly)  range_error[0] and [1]
                                                                                (``_46196_/C``,
                                                                                ``_46197_/C``)
``_25188_``    AOI21 remap21086    its complement (exactly)                     the geometry write strobe
                                                                                (``_43680_/B``)
``net36224``   BUFx6f              word bit 0                                   2
``net16163``   BUFx6f              register pointer bit 1, inverted             2
=============  ==================  ===========================================  ==========================

Both nets are used only under ``_25172_`` (a geometry data word, target register 0
to 2), so within that term register 0 or 1 is pointer bit 1 low. The new term is
outside' = outside + (word[0] and not pointer[1]):

- ``spare_24_ao22_0``: A1 = A2 = ``_25187_``, B1 ``net36224``, B2 ``net16163``, Y new
  net ``eco2_geometry_outside``, which takes ``_46196_/C`` and ``_46197_/C``.
- ``spare_24_aoi22_0``: the same inputs, Y new net ``eco2_geometry_inside``, which
  takes ``_43680_/B``.
- ``remap21086`` keeps its inputs and drives nothing. Cells are never removed in this
  ECO.

The refused write then sets range_error (err_format at once) and ``refused``, which
the stream's next apply carries to err_format again, as for an out-of-range value.
No strobe reaches the tiles, so their own range check needs no change.
``eco2_geometry_outside`` and ``eco2_geometry_inside`` are exact only where
``_25172_`` holds (for a pointer of 4 or more, bit 1 low doesn't mean register 0 or
1), so a later ECO must not take them outside that term.

Island 24 (22.4 to 25.7 um, 230.9 to 231.1 um) is the nearest to the decoder's cells
at about (33, 217.6): 20.5 to 22.5 um to each input and output, about 130 um of new
wire. The next islands (12 and 25) are 45 um or more away.

At SS the paths through ``_46196_/C`` and ``_46197_/C`` (to range_error and the
refused flags) have 140.5 ps of slack in release 1.2, and the strobe path through
``_43680_/B`` 110.3 ps. With the AO22 and AOI22 at
35 and 30 ps, ``remap16420`` driving four more pins over 21 um, and the wire at
0.5 ps/um, we estimate about 80 ps and 45 ps after the patch, above the top's worst
slack of 11.1 ps. The word bit's own worst path (110.3 ps) loses a few ps to the added
load. Hold at FF through these pins is 76.2 ps or more.

Routing and masks
~~~~~~~~~~~~~~~~~

Each level's ECO stage keeps every wire of the touched nets and lets the router add
the new branches and take off the stubs of cut pins, in its incremental mode on the
routed database. We tried other ways on the tile first (run R34):

- A layer cap on the detailed router (M2 to M3, or M2 to M4) treats every wire above
  the cap as a violation and rips it up: 10,561 nets changed in the first trial.
- Global guides held to M2 and M3 keep the global router's new guides there, but the
  detailed router still draws the new branches on M4 to M6 wherever they are shorter.
- Routing the touched nets again from scratch changes their wiring on every layer
  that they use (M1 to M6), and moved a neighbouring net.

So the masks follow the router's choice, and we state them from the tile trial and
the first top run:

=========  ===================================  ===================================
level      masks drawn again                    masks kept as release 1.2 drew them
=========  ===================================  ===================================
isp_tile   M1 to M6, V1 to V5 (11)              every base layer, V0; the tile has
                                                no M7 to M9
isp_top    M1 to M7, V1 to V6 (13), the tile's  every base layer, V0, V7, M8, V8, M9
           included
=========  ===================================  ===================================

M1 changes with every new V1 via, whose cell carries its M1 pad. Fewer masks would
need the new branches drawn on M2 and M3 alone while every other wire is held, for
example by routing the changed nets in a scratch database with all other nets held as
fixed shapes and splicing the result back. We have not built that, and the list
above is what ``make eco2-gds-compare`` holds each layout to (``eco/eco2/masks.txt``).
The base layers, cells and places are what the sign-off's ``[frozen]`` check keeps.

dont_touch and the spares left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage lifts dont_touch from the spares that it reconnects and from their
island's tie nets, makes the connections, and sets dont_touch again on the same cells
and nets. The other spares of each island stay on their tie nets, which keep their
tie cells. ``eco/eco2/spares_used.txt`` lists the five spares in use, and the spare
census fails where the layout uses others.

=========  ============  ==========  ============  =========================
level      spares        in use      left          island used, spares left
=========  ============  ==========  ============  =========================
isp_tile   336           3           333           06, 11 of 14
isp_top    504           2           502           24, 12 of 14
=========  ============  ==========  ============  =========================

RTL freeze
----------

The RTL is frozen at commit 5e8ca2d. Its last change made the slot assertions wait
for eight cycles of reset in a row (run R12), and synthesis gave both netlists
unchanged. A later RTL change needs a reason from a report, a review or a failing
test.

The outline is frozen with it. The tile's core holds 5,094.6 um2 of cells after the
scan swap at 67.8%, the 68% start rounded to whole columns and rows. Six tiles a row
with 11.664 um channels, a 144.99 um spine and 5 um margins give the top:

=========  ==========  ===========  ============
level      width (um)  height (um)  area (um2)
=========  ==========  ===========  ============
isp_tile   81.216      96.660       7,850.3
isp_top    555.552     348.570      193,648.8
=========  ==========  ===========  ============

Each outline is a goal in its level's sign-off configuration, so a run fails if it
moves.

Release 1.2 folds ECO 1 into the RTL (commit 05f2ce7), at the base-layer revision
that adds the spare cells. The outline stays frozen, so the tile's height is now a
fixed setting, and its functional cells start at 68.1% of the core with ECO 1's
cells.

Release 1.4 folds ECO 2 into the RTL (commit 0a4f484), at the new layout that it
makes for power. Its functional cells start at 68.0% of the frozen core (run R44).

What rests on estimates
-----------------------

- Paths into and out of the SRAMs rest on a typical-only model with a 10% derate.
- SRAM power is the 3 mW a macro given for IR analysis and what the model's Liberty
  states, so the block's power and IR figures are estimates.
- The flat skew of release 1.2 is 97.6 ps at SS (run R30), 22 ps inside its 120 ps
  cap.
