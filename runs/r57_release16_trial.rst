R57 release 1.6 trial at 625 ps
===============================

The trial synthesized and laid out both levels at 625 ps with release 1.5's flow
unchanged (commit 80a01c4: release 1.5's sources and flow, with the clock of both
levels' constraints and design files at 625 ps). It ran ``make layout-tile`` and then
``make layout-top top-gds top-views`` from an empty build, and read each stage with
``scripts/slack_by_group.tcl`` (``make slack-groups``) in the mode's own constraints,
setup at SS and hold at FF. The column "R52 at 625" is release 1.5's own final
layouts (run R52, the same DEFs as R53) read by the same script with the 625 ps
constraints.

Tile
----

================================  ===============  ===============
figure                            release 1.5      trial at
                                  (R52, 667 ps)    625 ps
================================  ===============  ===============
synthesized cells                 27,194           27,790
utilization at the floorplan      68.7%            69.3%
utilization, final                75.7%            77.6%
SLVT cells, final                 3.2%             3.9%
flow's final setup / hold (ps)    +3.2 / +9.7      +10.1 / +10.2
sign-off setup / hold (ps)        +7.9 / +9.6      +12.7 / +9.2
workload estimate, final (mW)     6.154            6.663
================================  ===============  ===============

Release 1.5's sign-off figures are R53's, at 667 ps.

Sign-off's figures of the trial come from ``signoff run signoff/isp_tile.toml --only
slack`` on the trial's final tile (30 of 30 items passed). The estimate is ``make
power-estimate POWER_STAGE=6_final``, at TT on the workload, which at 625 ps has 6.7%
more cycles a second than at 667 ps.

Worst setup slack by group in ps (endpoints under zero in brackets), and what limits
the worst path of the trial's final stage: its cells, cell and wire delay, largest
fanout, and the clock's arrival at the launching and the capturing register.

=======================  ===========  =========  ===========  ======  ======================================
group                    R52 at 625   placement  clock stage  final   limit of the final path
=======================  ===========  =========  ===========  ======  ======================================
clock-gate enables       +27.0        +164.9     +78.7        +80.1   5 cells, 267+22 ps, fo 26, clk 200/102
input register           +132.6       +221.8     +146.5       +137.0  5 cells, 127+0 ps, fo 1, clk 199/173
window                   -3.9 (1)     +42.7      +18.5        +23.2   15 cells, 451+2 ps, fo 3, clk 197/163
contexts                 +76.2        +148.0     +126.2       +129.3  5 cells, 306+23 ps, fo 12, clk 191/156
configuration bus        +144.9       +194.0     +158.0       +147.2  4 cells, 114+0 ps, fo 1, clk 199/174
pre-adder                -38.3 (99)   +22.9      +17.2        +11.8   19 cells, 489+2 ps, fo 3, clk 192/169
MAC lanes                -38.8 (353)  +30.7      +12.5        +14.4   17 cells, 478+2 ps, fo 4, clk 189/165
rounding and saturation  -36.9 (46)   +22.4      +14.3        +10.1   16 cells, 484+4 ps, fo 21, clk 194/164
ALU                      -37.9 (48)   +29.2      +15.8        +11.5   15 cells, 484+2 ps, fo 7, clk 195/167
lookup                   -36.7 (103)  +34.2      +17.5        +11.4   16 cells, 477+2 ps, fo 3, clk 193/169
format and output        +104.0       +124.0     +122.5       +102.3  5 cells, 364+5 ps, fo 16, clk 194/164
output ports             +7.2         +61.7      +26.9        +42.8   4 cells, 74+8 ps, fo 2, clk 197/172
=======================  ===========  =========  ===========  ======  ======================================

Placement reads with ideal clocks. Inside the tile the datapath is limited by logic
depth alone: 15 to 19 cells and 477 to 489 ps of cell delay against 2 to 4 ps of
wire. Its launching registers are clocked 25 to 30 ps after its capturing ones,
because the context registers and the stage gates that launch most of these paths
sit one gate level deeper in the tree. The repair closes every group from the
release 1.5 layout's -38.8 ps by sizing and by SLVT on 0.7% more cells.

Top
---

Worst setup slack by group in ps, as above. The trial's final stage stopped, so its
last layout is the routed one.

======================  ==========  =========  ===========  ======  =======================================
group                   R52 at 625  placement  clock stage  routed  limit of the routed path
======================  ==========  =========  ===========  ======  =======================================
SRAM clock gates        +141.2      +204.3     +113.1       +117.3  7 cells, 275+18 ps, fo 7, clk 477/382
clock-gate enables      -5.1 (13)   +149.3     -5.5 (6)     +19.3   4 cells, 97+4 ps, fo 6, clk 485/355
tile to crossbar        -4.9 (1)    +76.9      +5.1         +38.7   12 cells, 402+15 ps, fo 9, clk 274/435
crossbar to tile        +61.5       +85.8      -4.1 (2)     +67.2   6 cells, 231+37 ps, fo 2, clk 495/253
crossbar, all paths     -4.9 (1)    +59.2      +5.1         +38.7   12 cells, 402+15 ps, fo 9, clk 274/435
configuration to tiles  +74.9       +97.1      +14.5        +86.9   7 cells, 227+15 ps, fo 2, clk 485/248
into SRAMs              +67.8       +120.5     +69.0        +61.3   12 cells, 384+15 ps, fo 3, clk 484/414
out of SRAMs            +209.1      +282.9     +207.9       +182.7  4 cells, 124+0 ps, fo 1, clk 467/426
line buffers            -7.9 (3)    +57.9      -7.7 (3)     +33.9   17 cells, 461+2 ps, fo 12, clk 473/416
decoder                 +8.7        +89.5      +18.1        +50.5   13 cells, 398+18 ps, fo 4, clk 477/432
stream inputs           +13.3       +70.2      +48.2        +45.4   15 cells, 433+2 ps, fo 3, clk 486/433
stream outputs          -10.8 (12)  +64.7      +2.0         +16.9   7 cells, 205+2 ps, fo 7, clk 485/424
errors and reset        +71.4       +95.9      +30.3        +73.6   3 cells, 172+2 ps, fo 1, clk 485/418
output ports            -4.5 (1)    +99.5      +42.9        +46.4   6 cells, 114+1 ps, fo 1, clk 487/428
======================  ==========  =========  ===========  ======  =======================================

The top's worst paths at the clock stage and after are not its datapath but the
stream output stage's ``m_axisN_tready`` input. The port's budget of 300 ps leaves
325 ps inside, and the path from the port through two gates into the FIFO entries'
clock gates takes about 105 ps, while the gates' clock pins are clocked about 130 ps
before the mean arrival that the budget counts from, and the gate's setup is 50 ps.
The final stage read it at +17.8 ps and stopped, since the top's final stage needs
20 ps of setup margin (section "Repair margins" of the plan)::

    [INFO RSZ-9933] Room was not short (45008 um^2 free, 531.5 % of the cells): further
    steps gained less than they cost (rows marked x).
    final margin: setup 17.8 ps against 20 ps, hold 14.2 ps against 12 ps

The router's repair stopped because its price of area for a percent of the period
ran out, with the top's cells on a tenth of its core. That is lever 12 of the plan.
The crossbar, the configuration bus to the tiles and the paths into and out of the
SRAMs keep 38 ps or more at the routed stage. At the clock stage they dip under 25
ps (the crossbar's legs to -4.1 ps) before the routed stage's repair, and the line
buffers' and the decoder's register paths are 13 to 17 cells deep, like the tile's.
The trial's top synthesized to 27,897 cells (27,928 at 667 ps).

Not run
-------

The trial ran no sign-off of the top, no flat timing and no power estimate of the
top, since its final stage did not finish. Hold at FF was read by the flow only.
