Lyskamm-ISP integration notes
=============================

Lyskamm-ISP is delivered as one hard macro, ``isp_top``, of 555.552 x 348.570 um, with
its twelve tiles and sixteen SRAMs inside. It needs one clock, one reset and one
supply pair. The two raw 16-bit input streams come from the sensor front end on the
west edge, and the two 48-bit RGB output streams leave on the east edge toward the
output compressor, all as AXI4-Stream. Every port and register is specified in the
interface note (*Lyskamm-ISP interface*), the block's sizes and budgets are derived
in the plan (*Lyskamm-ISP plan*), and the views are described in the hand-off note
(*Lyskamm-ISP hand-off*). These notes say what the SoC must provide and what it gets.

The current release is 1.7. The figures in the sections after the release sections
are from run R19, the sign-off of both levels at commit 8ac0a6c, which release 1.0
(run R20) repeated byte for byte, unless a figure names another run. Releases 1.1 to
1.7 move the figures that their sections name.

Release 1.7
-----------

Release 1.7 is release 1.6 with three mends, at the same 625 ps and 667 ps grades.
Run R66 signed it off.

- A tile packet that names register 128 or 129, or runs on past the knots into them,
  is ignored. In release 1.6 it set the tile's WIDTH or HEIGHT, so later frames came
  out shifted with their edges reflected wrongly.
- A binding that a channel refuses again at every apply holds ``err_format`` high in
  every cycle. In release 1.6 the flag fell for two cycles at each apply after the
  first refusal. Both flags now clear two cycles later than in release 1.6, and a
  flag raised in those two cycles stays set.
- The project's own assertions no longer fire after a scan shift. They are not in
  the layout.

What the SoC must redo:

- Nothing at the pins. Both abstracts keep release 1.1's size and pin shapes (``make
  abstract-check``), and the ports keep their function and budgets.
- The tile is unchanged: its final layout is byte for byte release 1.6's, so its
  masks and views stay. The top is a new layout, so every mask of the top level is
  new.
- Load the top's new GDS, Liberty, netlist, SPEF and SDC, and run the SoC's timing,
  DRC, LVS and IR analysis around the block again. The mean clock arrivals in the
  hand-off SDC files are the new layout's.
- Software that samples the flags should hold them in a register of its own, as the
  section "Errors" says.

Figures that moved, release 1.6 (R61) against release 1.7 (R66):

==============================================  ===============  ===============
figure                                          release 1.6      release 1.7
==============================================  ===============  ===============
power on the workload, block                    146.50 mW        147.62 mW
power, top's own logic                          16.97 mW         18.09 mW
setup at SS, sign-off, top                      +5.5 ps          +9.7 ps
hold at FF, sign-off, top                       +10.3 ps         +9.5 ps
hold at FF, flat, top                           +10.3 ps         +9.5 ps
worst crossbar pair, setup SS / hold FF, flat   +9.3 / +46.4     +11.1 / +46.4 ps
clock insertion, port to any flop, SS / FF      515.1 / 342.1    500.9 / 331.3 ps
clock skew, SS / FF, flat                       99.7 / 71.9      104.3 / 70.2 ps
clock slew at flop pins, TT, top                30.5 ps          32.1 ps
static IR drop, top                             0.90%            1.53%
SLVT share, top                                 4.1%             7.2%
==============================================  ===============  ===============

The tile's figures are release 1.6's. The top's clock tree ahead of the gates has 381
cells where release 1.6's had 286, which draws 0.86 mW more and moves the insertion
and skew. The top's worst static drop, 10.7 mV, sits at one clock leaf buffer at (380.3,
187.4) um, at the end of the short rows in the 10 um gap between channel 1's two
slot-0 SRAMs. Its neighbours 1 um away read 1 mV less, and the drop averages 0.56 mV
over the top.

Release 1.6
-----------

Release 1.6 is the 1.6 GHz grade of the block: a new layout of both levels that
closes at 625 ps, with release 1.5's function, pins, outline and bench. Nothing in the
RTL changed. The same layout serves the 1.5 GHz grade, whose hand-off constraints are
the same files with the period at 667 ps (``isp_tile_func667.sdc`` and
``isp_top_func667.sdc``); the hand-off check times both grades' views at every
corner, and every path keeps 42 ps more at 667 ps. Run R61 signed it off.

What the SoC must redo:

- Nothing at the pins. Each level's abstract has release 1.1's size and pin shapes,
  in the same order (``make abstract-check``). The ports' function, the stream
  latency, the three-cycle hop and the configuration bus are unchanged, and the
  stream ports keep their budgets in ps: 270 ps in and 300 ps out of the 625 ps cycle.
- Every mask of both levels: the base layers, the metals and the vias are all new.
- Load the new GDS, Liberty, netlist, SPEF and SDC of both levels, and run the SoC's
  timing, DRC, LVS and IR analysis around the block again. The block's clock arrives
  later at its registers, so the SoC's tree must balance the block again, against the
  mean arrivals that the hand-off SDC files carry. The block draws more power at the
  faster clock, so the SoC's power budget and its IR analysis around the block move
  too.
- The SoC's scan protocol is unchanged: ``scan_en`` switches only while ``clk`` runs
  at 100 MHz.

Figures that moved, release 1.5 (R53) against release 1.6 (R61):

==============================================  ===============  ===============
figure                                          release 1.5      release 1.6
==============================================  ===============  ===============
period, functional                              667 ps           625 ps
power on the workload, tile                     6.094 mW         6.473 mW
power on the workload, block                    140.81 mW        146.50 mW
power, top's own logic                          15.94 mW         16.97 mW
power, SRAMs' Liberty part (16)                 3.74 mW          3.85 mW
setup at SS, sign-off, tile / top               +7.9 / +36.1     +3.7 / +5.5 ps
setup at SS, flat, block                        +3.2 ps          +3.6 ps
hold at FF, sign-off, tile / top                +9.6 / +14.3     +7.5 / +10.3 ps
hold at FF, flat, block                         +9.7 ps          +7.5 ps
worst crossbar pair, setup SS / hold FF, flat   +38.6 / +52.6    +9.3 / +46.4 ps
clock insertion, port to any flop, SS / FF      471.1 / 309.5    515.1 / 342.1 ps
clock insertion inside a tile, SS / FF          191.0 / 118.7    196.2 / 125.4 ps
clock skew, SS / FF, flat                       87.6 / 63.2      99.7 / 71.9 ps
static IR drop, tile / top                      0.17% / 0.69%    0.15% / 0.90%
SLVT share, tile / top                          3.2% / 3.2%      3.0% / 4.1%
==============================================  ===============  ===============

The latest flop is clocked 44 ps later at SS, and the skew has 20 ps left of its 120 ps
cap. Power grows with the clock: the tile's 6.2% and the block's 4.0% are inside
release 1.5's goals of 7.19 and 177.4 mW, which are release 1.6's power budget. The
top's drop grows most, since its own logic and its repair buffers draw more. The
layouts now extract their wires as sign-off does, so the top's setup margin is 4 ps
and its hold floor 3 ps, where release 1.5's were 20 and 12 ps (plan, section "Repair
margins"). The mean clock arrivals of the hand-off SDC files are written from R61's
layouts, and are the same for both grades.

Release 1.5
-----------

Release 1.5 is a new layout of both levels with release 1.3's function, pins and
outline, built to draw less power. Its RTL gates each line-buffer SRAM's clock with
the SRAM's chip enable, gates the tile's input and bus registers, holds the operand
selects of the pre-adder, the MAC's rounding, the ALU and the lookup between loads,
and keeps the configuration bus's last stage once for each tile column (plan, section
"Release 1.5 levers"). Run R53 signed it off.

What the SoC must redo:

- Nothing at the pins. Each level's abstract has release 1.1's size and pin shapes,
  in the same order, which ``make abstract-check`` compares. The ports' function,
  the stream latency and the configuration bus's order of writes and applies are
  unchanged.
- Every mask of both levels: the base layers, the metals and the vias are all new.
- Load the new GDS, Liberty, netlist, SPEF and SDC of both levels, and run the SoC's
  timing, DRC, LVS and IR analysis around the block again. The block's clock insertion
  and its mean clock arrival at the ports move, so the SoC's tree must balance the
  block again. The block draws less power, so the SoC's power budget and its IR
  analysis around the block move too.
- The SRAMs now take their clock through a clock gate beside each of them, so an SRAM
  sees an edge only for a read or a write. Where the SoC fills the SRAMs' empty cells
  with their own layout, it finds the same pins and connections; only the net on each
  SRAM's clock pin is now the gate's output.

Figures that moved, release 1.4 (R44, rebuilt by R48) against release 1.5 (R53):

==============================================  ===============  ===============
figure                                          release 1.4      release 1.5
==============================================  ===============  ===============
power on the workload, tile                     7.564 mW         6.094 mW
power on the workload, block                    221.81 mW        140.81 mW
power, top's own logic                          16.51 mW         15.94 mW
power, SRAMs' Liberty part (16)                 66.53 mW         3.74 mW
setup at SS, sign-off, tile / top               +3.3 / +6.2      +7.9 / +36.1 ps
setup at SS, flat, block                        +1.2 ps          +3.2 ps
hold at FF, sign-off, tile / top                +7.3 / +9.0      +9.6 / +14.3 ps
hold at FF, flat, block                         +8.1 ps          +9.7 ps
worst crossbar pair, setup SS / hold FF, flat   +11.9 / +29.5    +38.6 / +52.6 ps
clock insertion, port to any flop, SS / FF      522.9 / 343.9    471.1 / 309.5 ps
clock insertion inside a tile, SS / FF          200.4 / 126.1    191.0 / 118.7 ps
clock skew, SS / FF, flat                       109.4 / 77.3     87.6 / 63.2 ps
static IR drop, tile / top                      0.19% / 1.07%    0.17% / 0.69%
SLVT share, tile / top                          2.7% / 4.5%      3.2% / 3.2%
==============================================  ===============  ===============

The clock now arrives about 50 ps earlier at SS and the skew has 32 ps left of its
120 ps cap. The top's setup margin is derived from a comparison of the flow's,
sign-off's and flat timing at every endpoint, and is 20 ps. The tile's drop is read
with its feeds at the worst position of the top's M7 straps for this layout (R53);
release 1.4's figure was read at the position that an earlier layout gave. The mean
clock arrivals of the hand-off SDC files are written from R53's layouts.

Release 1.4
-----------

Release 1.4 is a new layout of both levels with release 1.3's function, pins and
outline, built to draw less power. ECO 2 is folded into the sources, the clock trees
of both levels are built of smaller buffers, and repair gives spare slack back as
smaller cells (plan, section "Power"). Run R44 signed it off at commit 0eaa4f2.

What the SoC must redo:

- Nothing at the pins. Each level's abstract has release 1.1's size and pin shapes,
  in the same order, which ``make abstract-check`` compares.
- Every mask of both levels: the base layers, the metals and the vias are all new.
- Load the new GDS, Liberty, netlist, SPEF and SDC of both levels, and run the SoC's
  timing, DRC, LVS and IR analysis around the block again. The block's clock insertion
  and its mean clock arrival at the ports move, so the SoC's tree must balance the
  block again.

Figures that moved, release 1.3 (R38, rebuilt by R40) against release 1.4 (R44):

==============================================  =============  ===============
figure                                          release 1.3    release 1.4
==============================================  =============  ===============
power on the workload, tile                     8.685 mW       7.564 mW
power on the workload, block                    238.66 mW      221.81 mW
power, top's own logic                          19.90 mW       16.51 mW
setup at SS, sign-off, tile / top               +44.2 / +22.1  +3.3 / +6.2 ps
setup at SS, flat, block                        +11.0 ps       +1.2 ps
hold at FF, sign-off, tile / top                +8.7 / +8.7    +7.3 / +9.0 ps
hold at FF, flat, block                         +8.8 ps        +8.1 ps
worst crossbar pair, setup SS / hold FF, flat   +48.5 / +44.9  +11.9 / +29.5 ps
clock insertion, port to any flop, SS / FF      462.3 / 315.2  522.9 / 343.9 ps
clock insertion inside a tile, SS / FF          182.2 / 115.9  200.4 / 126.1 ps
clock skew, SS / FF, flat                       97.6 / 70.0    109.4 / 77.3 ps
static IR drop, tile / top                      0.23% / 1.14%  0.19% / 1.07%
SLVT share, tile / top                          11.7% / 14.7%  2.7% / 4.5%
spares in use, tile / top                       3 / 2          0 / 0
==============================================  =============  ===============

The clock now arrives about 60 ps later at SS, and the skew has 10.6 ps left of its
120 ps cap. The sign-off and flat setup margins are smaller because the tile's repair
now aims 1 ps past zero, which its cause allows (plan, section "Timing budgets"), and
the top's smaller tree puts the tile pins 25 ps later. The mean clock arrivals of the
hand-off SDC files are written from R44's layouts.

Release 1.3
-----------

Release 1.3 is release 1.2's layout of both levels with ECO 2 made in metal alone. A
tile MODE write with a reserved window or MAC setting is refused, and so is an odd
WIDTH or HEIGHT at the top, as the interface note gives from release 1.3 on. Five
spare cells of release 1.2's islands do the work (three in the tile, in each of the
twelve copies, and two at the top). Every cell, its place and its orientation, and
every base layer, is release 1.2's, which the sign-off's ``[frozen]`` check shows at
both levels.

What the SoC must redo:

- Nothing at the pins. Each level's abstract has release 1.1's size and pin shapes,
  in the same order, which ``make abstract-check`` compares.
- The masks that ``gds_masks.txt`` in the hand-off lists, from the layer compare of
  each level's GDS with release 1.2's: M1 to M7 and V1 to V6 for the block (the
  tile's M1 to M6 and V1 to V5 included). Every base layer, V0, V7, M8, V8 and M9 stay
  as release 1.2 drew them.
- Load the new GDS, Liberty, netlist and SPEF of both levels, and run the SoC's DRC
  and LVS around the block again on those layers.
- The hand-off SDC files are written again from the final layouts. The tile's mean
  clock arrivals are unchanged; the top's are unchanged at SS and TT and 0.1 ps later
  at FF (280.4 to 280.5 ps), from ``make handoff`` of both releases at commit 78afa80
  (R36).

Figures that moved, release 1.2 (R30) against release 1.3 (R36 at commit 78afa80;
R38 at the release commit f350e67 gives the same final layouts and figures):

==============================================  =============  ===============
figure                                          release 1.2    release 1.3
==============================================  =============  ===============
spares in use, tile / top                       0 / 0          3 / 2
spares left, tile / top                         336 / 504      333 / 502
top setup at SS, sign-off                       +23.0 ps       +22.1 ps
block setup at SS, flat                         +11.1 ps       +11.0 ps
clock insertion, port to any flop, SS, flat     462.2 ps       462.3 ps
==============================================  =============  ===============

The tile's sign-off figures, its power, both levels' hold, the crossbar pairs, the
skew, the SLVT shares and the drop are release 1.2's to the digits given. The new top
wires lie beside the north clock trunk's first net, whose capacitance rises by
0.04 fF, so the top's clock arrives about 0.1 ps later. The sign-off's reference
register for the port budgets then becomes another one, 1.1 ps later, which costs the
worst port path (``m_axis0_tready``) 0.9 ps, and flat timing's worst path (the same
crossbar path as in release 1.2) loses 0.1 ps. No patched path is among the worst.

Release 1.2
-----------

Release 1.2 is a new layout of both levels. Its sources carry ECO 1 in the RTL, and
both levels carry spare cells in their base layers for metal-only ECOs: 24 islands
of 14 spares in each tile and 36 at the top (the plan's section "Spare cells", and
the hand-off note's inventory). The function is release 1.1's, and nothing that the
ports or registers show has changed.

What the SoC must redo:

- Nothing at the pins. Each level's abstract has release 1.1's size and pin shapes,
  in the same order, which ``make abstract-check`` compares.
- Load the new GDS, Liberty, netlist and SPEF of both levels. Every layer of both
  levels is new, so the SoC's DRC and LVS around the block are run again.
- The hand-off SDC files carry the new mean clock arrivals of the final layouts.
- A later metal-only ECO of this release changes only the metal and via layers of
  the GDS, and the netlist, SPEF and Liberty.

Figures that moved, release 1.1 (R24) against release 1.2 (R30):

==============================================  =============  ===============
figure                                          release 1.1    release 1.2
==============================================  =============  ===============
tile cells (layout), without spares             32,505         32,001
tile spare and tie cells                        none           384
top spare and tie cells                         none           576
tile SLVT share                                 5.7%           11.7%
top SLVT share                                  10.0%          14.7%
tile setup at SS / hold at FF, sign-off         +13.4 / +7.5   +44.2 / +8.7 ps
top setup at SS / hold at FF, sign-off          +18.9 / +8.9   +23.0 / +8.7 ps
tile minimum period in its Liberty, SS          664.8 ps       626.9 ps
block setup at SS / hold at FF, flat            +2.3 / +7.9    +11.1 / +8.8 ps
worst crossbar pair setup at SS / hold at FF    +15.8 / +41.4  +48.5 / +44.9 ps
clock skew at SS, flat                          92.1 ps        97.6 ps
clock insertion, port to any flop, SS, flat     457.5 ps       462.2 ps
tile power on the workload, TT                  8.35 mW        8.69 mW
block power on the workload, TT                 233.7 mW       238.7 mW
static drop, tile / top                         0.17 / 1.17%   0.23 / 1.14%
==============================================  =============  ===============

The tile now repairs setup 30 ps past zero and takes SLVT cells for it, which moves
its worst path (the ALU's compare chain, which ECO 1's step now shares) well clear
and lowers the period that its Liberty allows. The spare flops are clocked every
cycle, and together with the SLVT cells they raise a tile's power by 4%. The skew
stays 22 ps inside its cap.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which makes operation 7 of each tile's pixel
ALU the step: the result is ALU_B where s >= ALU_A, else 0 (*Lyskamm-ISP interface*,
section "Tile function"). A configuration that set operation 7 to get a pass must
use operation 0, which is unchanged. Nothing else that the ports or registers show has
changed.

The ECO added 122 cells to the tile in free sites and kept its pins, outline,
placement and clock tree, and the top's layout is release 1.0's byte for byte. What
the SoC must redo:

- Nothing at the pins. Both abstracts (``isp_tile.lef``, ``isp_top.lef``) are equal
  to release 1.0's, line for line, apart from the line that names the tool.
- Timing: load the new Liberty views. The top's arcs moved by at most 0.3 ps at SS
  and 0.06 ps at TT and FF, and the tile's port arcs by at most 0.6 ps. The top's
  hand-off SDC files change only in the checksum and commit that they name. In the
  tile's, the mean clock arrival rose by 0.1 ps at each corner (170.2, 131.1 and
  110.3 ps at SS, TT and FF).
- The GDS of both levels is new, since the tile's cells changed. DRC and LVS of the
  top were run again on it.

Figures that moved, release 1.0 (R20) against release 1.1 (R24):

==============================================  =============  =============
figure                                          release 1.0    release 1.1
==============================================  =============  =============
tile cells (layout)                             32,383         32,505
tile SLVT share                                 4.5%           5.7%
tile setup at SS, sign-off                      +13.3 ps       +13.4 ps
tile minimum period in its Liberty, SS          657.9 ps       664.8 ps
block setup at SS, flat                         +9.1 ps        +2.3 ps
worst crossbar pair setup at SS, flat           +15.9 ps       +15.8 ps
clock skew at SS, flat                          92.0 ps        92.1 ps
tile power on the workload, TT                  8.31 mW        8.35 mW
block power on the workload, TT                 233.3 mW       233.7 mW
==============================================  =============  =============

The block's worst setup path is now inside each tile, on the ALU path that the ECO
lengthened. Hold, insertion and the port budgets are as before.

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
are not signal ports and are described under `Power and routing`_.

Pin map
-------

Every signal pin lies on the west or the east edge, within the spine between the two
tile rows. Stream 0 and scan chains 0 to 7 are in the north logic band and stream 1
and chains 8 to 15 in the south band, on either side of the SRAM band. ``clk`` enters
at the spine's centre line. The north and south edges have no pins.

Positions are pin centres in um from the die's south edge, read from the block's LEF
of run R19. The signal pins are on M4, 0.084 um deep and 0.024 um wide, at a pitch of
0.384 um with no gap between the groups of one band. ``clk`` is on M6, 0.070 um deep
and 0.032 um wide.

West edge (x = 0):

====================================  ====  ====================  =====
group                                 pins  y (um)                layer
====================================  ====  ====================  =====
scan_in[7:0]                          8     234.156 to 236.844    M4
s_axis0_tvalid, tuser, tready,        21    226.092 to 233.772    M4
tlast, tdata
rst_n                                 1     225.708               M4
clk                                   1     174.288               M6
scan_en                               1     122.364               M4
s_axis1_tvalid, tuser, tready,        21    114.300 to 121.980    M4
tlast, tdata
scan_in[15:8]                         8     111.228 to 113.916    M4
====================================  ====  ====================  =====

East edge (x = 555.552):

====================================  ====  ====================  =====
group                                 pins  y (um)                layer
====================================  ====  ====================  =====
scan_out[7:0]                         8     240.300 to 242.988    M4
m_axis0_tvalid, tuser, tready,        52    220.332 to 239.916    M4
tlast, tdata
err_overflow[0], err_format[0]        2     219.564, 219.948      M4
err_overflow[1], err_format[1]        2     128.124, 128.508      M4
m_axis1_tvalid, tuser, tready,        52    108.156 to 127.740    M4
tlast, tdata
scan_out[15:8]                        8     105.084 to 107.772    M4
====================================  ====  ====================  =====

From south to north each stream group runs tvalid, tuser, tready, tlast and tdata, and
every bus has its highest bit southmost. Bit 0 of ``s_axis0_tdata`` is at 233.772 um
and bit 0 of ``scan_in`` at 236.844 um. The LEF gives every pin's shape.

Clock
-----

``clk`` runs at 1.6 GHz (625 ps) in function, or at 1.5 GHz (667 ps) in the slower
grade, which the same layout serves, and at 100 MHz (10 ns) in scan shift. It
must also run during reset, because reset is synchronous inside. The block builds
its own tree from the port, through a trunk in each logic band to the tiles and the
spine's registers. The trees of both levels, trunks and clock gates included, are
built of SLVT cells, and the leaf buffer at each tile's clock pin is sized so that the
tile's flops fall inside the window of the top's registers.

Insertion from the ``clk`` port on the layouts of R19, derates included, in ps:

===============================================  ================  ================  ======
figure                                           SS                FF                limit
===============================================  ================  ================  ======
mean arrival M at the port registers             410.7             279.3
earliest flop, early arrival                     365.3             245.2
latest flop, late arrival                        457.4             309.8             640
skew over every flop, the tiles' included        92.0              64.7              120
inside a tile, first clock cells to its flops    129.1 to 181.5    84.0 to 116.8     380
===============================================  ================  ================  ======

M is the figure that the hand-off SDC carries, and it is 324.2 ps at TT. The other
rows come from the flat timing of both levels, in which every tile copy is timed on
its own parasitics. Skew is the latest late arrival less the earliest early one over
every flop of the block. Flat timing runs at SS and FF only, and the extremes and the
skew at TT are not measured.

The SoC counts both sides of every port budget from M. The Liberty views count the
insertion to the port registers into every port arc, and they give the block's range
as the clock tree path of ``clk`` (310 to 403 ps at SS and 216 to 280 ps at FF, at the
smallest slew). The hand-off SDC carries M as a number for each corner.

The SoC balances its tree so that the block's port registers are clocked together with
the flops of the front end and the compressor that face them. Its branch to ``clk``
must therefore end M earlier than its branches to those flops. M changes with the
corner, and a difference that remains at any corner comes out of the SoC's share of
the cycle. Skew inside the block is the block's own concern.

The port registers hang on leaf branches close to their mean. In R19's sign-off the
214 port registers lie within 15.1 ps of it at SS and 9.2 ps at FF, against a limit
of 33.4 ps (5% of the period). Sign-off's own measure of the mean on the same layout
reads 417.1, 330.1 and 284.7 ps at SS, TT and FF, up to 6.4 ps later than the
hand-off's. The budgets of the hand-off SDC count from the hand-off's figure.

Reset
-----

``rst_n`` is active low and enters a two-flop synchronizer at the west end, so it may
be asserted and released in any phase of ``clk``. The synchronized reset is stretched
to at least 16 cycles and then reaches every unit through the same number of register
stages, the register at each tile's ``rst_n`` pin included. Every unit therefore
leaves reset in the same cycle. There is no reset of one stream alone.

The block runs on for seven cycles after the first edge that samples ``rst_n`` low,
before the reset reaches the units. Every reset, not only the one at power-up, must
therefore sample ``rst_n`` low on at least seven edges, because after a shorter one
``s_axisN_tready`` can be high in the first cycles after the release and the beats
taken then are discarded. Counting cycle 0 as in *Lyskamm-ISP interface*, section "Reset",
``s_axisN_tready`` stays low up to and including cycle 21 after ``rst_n`` is sampled
high, and a beat offered in cycle 22 is taken. While any unit is in reset,
``s_axisN_tready``, ``m_axisN_tvalid``, ``err_format`` and ``err_overflow`` are low.

A reset returns every register to its reset value, frees both line-buffer channels
and discards every pixel in flight. The SoC must therefore send the configuration
again after every reset. Configuration beats are taken at once, pixel beats are
dropped until a frame start, and the first frame start waits only for its apply.

Port timing
-----------

The SoC's share of each cycle, counted from M, with the driver and load that the
block was signed off with:

=============================================  ======  ============================  =====================  ====
ports                                          share   part                          driver                 load
=============================================  ======  ============================  =====================  ====
s_axisN_* inputs, rst_n, scan_en, scan_in      270 ps  launch and wire to the pin    BUFx4_ASAP7_75t_L      --
s_axisN_tready                                 270 ps  pin to the capturing flop     --                     4 fF
m_axisN_* outputs, err_format, err_overflow    300 ps  pin to the capturing flop     --                     4 fF
m_axisN_tready                                 300 ps  launch and wire to the pin    BUFx4_ASAP7_75t_L      --
scan_out                                       270 ps  pin to the capturing flop     --                     4 fF
clk                                            --      --                            BUFx4_ASAP7_75t_L      --
=============================================  ======  ============================  =====================  ====

The block uses the rest of the cycle inside. Hold is timed with no outside
delay. An input may change at the pin from M on, and the block holds each output
until M. Because both shares count from M, the block's insertion delay is part of
neither, provided the SoC balances the clock as above. The same budgets hold in shift
mode, where the cycle is 10 ns.

Every stream input is registered at the west edge, and ``s_axisN_tready`` comes
straight from a register. ``m_axisN_tready`` drives only the output register's load
enable and the FIFO read, and every other stream output comes straight from a
register at the east edge.

The project's constraints give each budget after M, which the sign-off command
measures on the layout. The hand-off SDC writes the same budgets against the clock at
the ``clk`` port, with M written in as a number for each corner. An input budget of
B ps becomes an input delay of B + M, and an output budget of B ps an output delay of
B - M. The reader sets ``corner`` to ``SS``, ``TT`` or ``FF`` before ``read_sdc``. The
file propagates the clock at its end, because an ideal clock would drop the block's
insertion and leave every budget short by M (*Lyskamm-ISP hand-off*, section
"Constraints").

================  ========  ========  ========
mean arrival M    SS        TT        FF
================  ========  ========  ========
func and shift    410.7 ps  324.2 ps  279.3 ps
================  ========  ========  ========

Sign-off times each budget from a reference register whose clock path is derated like
any other, while the hand-off counts from the mean, midway between its early and late
arrival. A port's slack in the hand-off form therefore differs from sign-off's by up
to half that spread, 29.7 ps at SS and 20.1 ps at FF in R19, and the SoC's own derate
on its clock branches must cover it.

Timed as one cell from its LEF and Liberty with the hand-off SDC, the block meets
every port budget of R19, with a worst setup slack of +33.3 ps at SS and a worst hold
slack of +31.4 ps at FF (``make handoff-check``).

Blanking
--------

A stream needs no horizontal blanking. It takes at most one beat every two cycles
(750 Mpixel/s), and a sender that offers more sees ``tready`` low for a cycle.

Between the last pixel of one frame and the frame start of the next, a stream needs
the vertical blanking that the interface note gives, DRAIN slots plus four slots for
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
frames, the SoC holds them in a register of its own, since the next apply can clear a
flag before the frame's last beats leave the output FIFO.

Scan
----

Every flop of both levels is a scan flop. The block has sixteen chains, each from a
``scan_in`` bit to the ``scan_out`` bit of the same index. A chain holds 560 or 561 of
the top's own flops and three tile chains of 2,002 or 2,003 flops, and every tile has
four such chains. The SRAMs are in no chain. The chain reports of the layout
(``scan_chains.txt`` of each level) list each chain's flops from ``scan_in`` on.

==============================  ======  ========  =================
chains                          flops   output    first known bit
==============================  ======  ========  =================
0                               6,567   inverted  cycle 6,567
2, 4, ... 14                    6,568   as in     cycle 6,568
1, 3, ... 15                    6,569   inverted  cycle 6,569
==============================  ======  ========  =================

The kit's scan flop (SDFH) has only a QN output, so every stage inverts. A bit shifted
into a chain of N flops leaves ``scan_out`` N edges later, inverted when N is odd. The
chains hold 105,095 flops in all, 8,975 of the top's and 8,010 in each tile. A whole
load of the longest chain takes 6,569 cycles, 65.7 us at 100 MHz.

The constraints set ``scan_en`` by case analysis in each mode:

=====  ===========  ===========  ==========================================
mode   ``scan_en``  clock        use
=====  ===========  ===========  ==========================================
func   0            625 ps       function, the scan muxes pass the data path
shift  1            10 ns        shift, every scan mux passes its scan input
=====  ===========  ===========  ==========================================

To shift, the SoC holds ``scan_en`` high and clocks ``clk`` at 100 MHz. With
``scan_en`` high a scan flop ignores its D input and every clock gate is open, so the
whole tree runs. The reset's synchronizer and pipeline shift too, so the SoC holds
``rst_n`` low through the shift and on at least seven edges after ``scan_en`` falls,
as for any reset, and the block's outputs mean nothing until then. The shift bench holds ``rst_n`` low and every functional input idle,
feeds each chain from its ``scan_in`` bit and compares ``scan_out``, sampled before
each rising edge, one chain length later.

Because sign-off holds ``scan_en`` constant in each mode, its switching is timed only
by the layout flow, which allows it 14 cycles (8.75 ns at 625 ps). On release 1.6's
first layouts it settles at its latest pin 2.5 ns after the clock edge at SS (design
review, case 67). The SoC must therefore switch ``scan_en`` only while ``clk`` runs at
the shift rate, so that a whole 10 ns period follows each change.

In R19 ``make scan-shift`` shifted every chain of the routed netlists, four in the
tile and sixteen at the top, with the lengths and polarities above, and ended
``SCAN PASS`` at both levels. That run has zero delay and checks shifting only.
Capture, test patterns and the order of the flops in a chain are not checked, and the
shift timing is that of sign-off's shift mode. The bench is described in *Scan shift
simulation, first runs*.

Power and routing
-----------------

The block has one supply pair, VDD and VSS, and no power domains. Its supply pins are
the M9 straps over the whole block, 2 um wide with a VDD and VSS pair every 10.8 um
(51 of each, running north to south), with M8 straps of the same width and pitch
below them. The LEF also gives the ends of the M8 and M7 straps at the die edges as
pin shapes. The SoC feeds every M9 strap from its bumps or its upper grid.

The block routes its signals on M2 to M7 at the top and M2 to M6 inside a tile. Over
a tile the top routes signals on M7 only, and over an SRAM on M6 only. M8 and M9 carry
only the supply over the block, and in R19 the router put no signal wire on either.
The LEF nevertheless obstructs every layer from M1 to M9 over the whole die, and SoC
signals must route around the block.

The static IR drop inside the block is held to 3% of the supply, of which 2% is the
top grid and 1% the tiles, counted from the block's M9 pins with every strap held at
the supply. The drop from the SoC's bumps to those pins is the SoC's own and adds to
it. Sign-off feeds each rail at 1,040 points, at bumps every 43.2 um both ways.

On the bench's workload at TT (0.70 V), from the sign-off runs of R19:

===================================  ==================  ==================
figure                               isp_tile            isp_top
===================================  ==================  ==================
power                                8.31 mW             233.3 mW
of it in the tiles and SRAMs         --                  214.2 mW
static drop, VDD                     0.17% (1.17 mV)     1.15% (8.05 mV)
static drop, VSS                     0.17% (1.22 mV)     1.17% (8.21 mV)
limit on the drop                    1%                  2%
===================================  ==================  ==================

The top's worst drop lies at the clock buffer of an SRAM on the east side of the
spine. On the layouts before the SLVT clock trees (run R17) the tile drew 7.82 mW and
the block 225.0 mW.

These figures are estimates, for three reasons:

- Each SRAM draws what its model's Liberty states plus the 3 mW a macro that the
  specification gives for IR analysis, which sign-off adds on top. That is about
  7.2 mW a macro in R19, more than the 3 mW alone, so the top's drop is pessimistic.
- Every tile copy counts at the power of the tile's own sign-off run, 8.31 mW, which
  is tile 0's activity in the block's workload. Copies that the workload uses more or
  less than tile 0 are counted at tile 0's figure.
- Activity comes from a simulation without cell delays, so glitch power is left out.

The vectorless analysis of run R06, on a layout before the present clock trees, gave
1,156 mW for the block and 82 mW a tile with a drop of 1.74%, far above what the
workload draws. It bounds the drop for a busier mapping.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final layouts into
``build/handoff/``, one folder a level:

==========  ==============================================  ============================
view        content                                         per
==========  ==============================================  ============================
GDS         ``isp_top`` with ``isp_tile`` merged, SRAMs as  level
            empty cells
LEF         abstract with pins, obstructions and supply     level
            straps
Liberty     timing model, clock insertion included,         level and corner (SS 0.63 V
            written without driving cells or loads          100 C, TT, FF 0.77 V 0 C)
netlist     routed Verilog without taps, fill and decaps    level
SPEF        extracted parasitics                            level (ASAP7 has one
                                                            extraction set)
SDC         constraints, self-contained                     level, mode and grade
                                                            (``func`` at 625 ps,
                                                            ``func667`` at 667 ps,
                                                            ``shift`` for both)
==========  ==============================================  ============================

Beside them are the flat timing reports (the clock insertion of each tile copy, and
the slack of every crossbar pair and leg) and checksums of every file. The top can be
timed through its own models, or flat by linking the tile's netlist and reading the
tile's SPEF under each tile instance. Each timing model is written in a session with
its corner alone, since with several corners loaded every model takes the slow
clock-to-output. In R19's model, clock to ``m_axis0_tdata[0]`` is 576 to 610 ps at SS
and 365 to 382 ps at FF at the smallest slew and load, clock insertion included. The
SoC fills the SRAM cells of the GDS with the SRAM's own layout.

Every view is rebuilt from a clean checkout with these targets, run one after the
other:

==========================  =================================================================
target                      work
==========================  =================================================================
``make signoff``            both levels to GDS, the whole sign-off of the tile and then of the
                            top, then the project's own scripts (routed netlists against the
                            RTL, scan shift, flat timing, four-state reset, SLVT share,
                            floorplan), failing at the end if any part failed
``make handoff``            the views above from the final layouts, with the hand-off SDC
``make handoff-check``      reads the hand-off back as an SoC team would and writes
                            ``readback/summary.txt``, failing on a missing view, a GDS that
                            differs from its LEF, a sourced file in an SDC, a clock period
                            other than the SDC's grade, or negative slack of a level timed
                            as one cell from its LEF and Liberty
``make flat-timing``        times both levels flat at SS and FF in both modes and writes the
                            three reports again (``make signoff`` runs it too)
==========================  =================================================================

The sign-off command is the machine's ``signoff``, which ``make signoff`` runs on each
level, and only its verdict SIGNOFF PASS counts as signed off. On a machine of 47 GB,
``make signoff`` and ``make ci`` do not fit side by side (run R17).

Measured figures and estimates
------------------------------

Run R19 rebuilt both levels at commit 8ac0a6c, ran the whole sign-off of each and
the project's own scripts, then built the hand-off and read it back:

==================================  =====================================================
check                               R19
==================================  =====================================================
whole sign-off                      SIGNOFF PASS for ``isp_tile`` (26 checks passed) and
                                    ``isp_top`` (28 checks passed)
project's scripts                   all passed (routed netlists equal to the RTL with
                                    ``scan_en`` low, scan shift, flat timing, four-state
                                    reset, SLVT share, floorplan)
setup at SS                         tile +13.3 ps and top +19.0 ps (sign-off), block
                                    +9.1 ps (flat)
hold at FF                          tile +7.5 ps and top +8.9 ps (sign-off), block
                                    +7.9 ps (flat)
crossbar pairs, 256                 worst setup +15.9 ps at SS, worst hold +41.3 ps at
                                    FF (flat)
crossbar register to destination    worst setup +72.3 ps at SS, worst hold +24.5 ps at
                                    FF (flat)
clock, port to any flop             457.4 ps at SS with 92.0 ps of skew (flat)
power on the workload at TT         block 233.3 mW, tile 8.31 mW
static drop                         top 1.17%, tile 0.17%
router violations                   0 at both levels
hand-off read-back                  passed, no failure
==================================  =====================================================

Besides the power and IR figures above, these rest on estimates:

- SRAM timing rests on a typical-only model with a 10% derate in every SRAM path, so
  the top's SS, TT and FF views are estimates wherever an SRAM path sets them, and so
  is every SRAM path in flat timing. The tile contains no SRAM, so its views are
  measured at every corner.
- Sign-off's DRC runs the kit's deck on a sample of windows drawn by its seed, 36 of
  the tile's 90 and 392 of the top's 1,960 in R19, with no violation in them. The
  markers in rules that stock blocks break too (34,727 in the tile and 433,874 at the
  top) are not judged. The rest of the die has not been checked by the deck, and the
  router's own check found no violation anywhere.
