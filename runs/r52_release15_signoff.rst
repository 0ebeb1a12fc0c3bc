R52 release 1.5 sign-off, one clean pass
========================================

``make signoff RUN=R52 SIGNOFF_FLAGS=--record`` in a fresh clone of commit a3b9b2e
(``/work/r52``, its ``build/`` a link to an empty folder) beside the locked limits, so
that the lock check runs, on 2026-12-23, from 03:06 to 03:57 (51 minutes, 8 threads a
layout step). It built both levels from synthesis, signed off the tile, then the top,
and ran every project script, in one pass with no fix between. ``make`` exited 0.

R51, the same command at the same commit in another fresh clone the day before, is
not counted: its machine was stopped while its last step, the equivalence against
release 1.4, still ran, and its clone, build and log went with the machine. Its log
had shown SIGNOFF PASS at both levels and every project script before that step
passing; R52 repeats it whole.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   EQUIVALENT (exit 0)                       routed, scan-stitched netlist against the RTL, each level
   SCAN PASS: 4 chains of isp_tile, every output the input delayed by its length
   SCAN PASS: 16 chains of isp_top, every output the input delayed by its length
   XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   == bench ...: pass                        make gate-checks, 12 of 12 runs with the checks bound in
   SLVT share build/isp_tile/pnr/6_final.def: 1055 of 32837 cells, 3.2% against a cap of 35%
   SLVT share build/isp_top/pnr/6_final.def: 1854 of 58486 cells, 3.2% against a cap of 35%
   floorplan check isp_tile: 0 misses        (68.7% at the floorplan)
   floorplan check isp_top: 0 misses
   spare census isp_tile: pass
   spare census isp_top: pass
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's
   every derived margin is within the flow's (make endpoint-compare)
   equiv-release-1.4: tile 7,335 flip-flops and 172 clock gates, top 8,975 and 236, proved

The verdict lines of both levels are in ``runs/reports/isp_tile_signoff.txt`` and
``isp_top_signoff.txt``; the project scripts' reports are the generated files of
``runs/reports/`` (flat timing, crossbar pairs and legs, power breakdown and clock-gate
duty, spare census, endpoint comparison, equivalence against release 1.4). Release
1.4's reports of R44, R45 and R47 moved to ``runs/reports/release-1.4/``. The flat
reports' headers say "with uncommitted changes": the clone's pictures (``make
top-picture tile-picture``, run during the top's sign-off) and ``runs/signoff.csv``
(written by ``--record``) had changed under it. Neither is an input of a layout or a
check. The final DEFs: sha256 isp_tile 07016269b4e4, isp_top 6c3240d82adf.

``--record`` wrote release 1.5's figures to ``runs/signoff.csv`` in place of release
1.4's, so the record check of the release bars compares with them.

The release bars ran in the same clone and build after the pass, each level with its
own ``--out`` and both side by side, from 04:02 to about 04:55, and both passed, the
record check against the figures just recorded included:

.. code-block:: text

   SIGNOFF PASS isp_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 31 passed; not applicable: frozen, antenna, rebuilt

They are superseded by R54's, on the sources that R53 signed off.

The faults: 14 of 14 at the tile and 8 of 8 at the top caught, among them every
fault of ``checks/`` (each named by its assertion's message).

Targets of release 1.5
----------------------

======================================  ==================  ==================  ======================
figure                                  release 1.4 (R44)   release 1.5 (R52)   target
======================================  ==================  ==================  ======================
tile ``power_mw``, workload, TT         7.564 mW            6.094 mW (-19.4%)   at most 7.19 mW
block ``power_mw``, workload, TT        221.81 mW           140.81 mW (-36.5%)  at most 177.4 mW
top's own logic                         16.51 mW            15.94 mW            reported
SRAMs, Liberty part (16)                66.53 mW            3.74 mW             reported
SRAMs, locked figure (16 x 3 mW)        48.00 mW            48.00 mW            reported
static IR drop, tile / top              0.19% / 1.07%       0.18% / 0.69%       at most 1% / 2%
tile setup SS / hold FF, sign-off       +3.3 / +7.3 ps      +7.9 / +9.6 ps      >= 0
top setup SS / hold FF, sign-off        +6.2 / +9.0 ps      +36.1 / +14.3 ps    >= 0
block setup SS / hold FF, flat          +1.2 / +8.1 ps      +3.2 / +9.7 ps      >= 0 with the margins
worst crossbar pair, setup SS / hold    +11.9 / +29.5 ps    +38.6 / +52.6 ps    >= 0
FF, flat
clock insertion, port to any flop,      522.9 / 343.9 ps    471.1 / 309.5 ps    at most 640 ps
SS / FF, flat
clock insertion inside a tile, SS / FF  200.4 / 126.1 ps    191.0 / 118.7 ps    at most 380 ps
clock skew, SS / FF, flat               109.4 / 77.3 ps     87.6 / 63.2 ps      at most 120 ps
clock slew at flop pins, TT, tile/top   35.1 / 29.6 ps      38.4 / 28.8 ps      at most 60 ps
port skew, SS, tile / top               --                  7.7 / 14.1 ps       at most 33.35 ps
SLVT share, final, tile / top           2.7% / 4.5%         3.2% / 3.2%         at most 35%
tile at the floorplan                   68.0%               68.7%               68% +/- 1
synthesized cells, tile / top           26,631 / 28,176     27,194 / 27,928     about 25,000 / 33,000
mutants, main bench, tile / top         29 / 29 of 30       29 / 28 of 30       at or above 1.4's
coverage, lines and branches            100%                100%                at or above 1.4's
======================================  ==================  ==================  ======================

The top's mutants fall short of release 1.4's by one: bit 0 of tile 11's stream-0
window shape survives the main bench, which is locked. ``centre_shape`` in
``checks/`` catches it (``checks/README.rst``, section "Mutants"), but sign-off's
campaign runs without the checks. It stays listed. The tile's campaign caught 30 of
30 with its extra benches and 29 of 30 by the main bench alone, as in release 1.4.

The skew share of the plan (section "Clocking"): 60 ps of derates, 40 ps for the top's
tree and 20 ps for the tile's, of the 120 ps cap. R52's flat skew over every flop,
latest late less earliest early arrival with the derates, is 87.6 ps at SS and 63.2 ps
at FF; the share's parts were not measured apart on these layouts.

Power before and after, by group and unit
-----------------------------------------

From ``runs/reports/release-1.4/power_isp_*.txt`` (R44) and
``runs/reports/power_isp_*.txt`` (R52), sign-off's power on the workload at TT, in mW.

Tile:

=============================================  ===========  ===========  =======
group                                          release 1.4  release 1.5  change
=============================================  ===========  ===========  =======
clock tree ahead of the gates                  1.211        1.059        -0.152
clock tree behind the gates                    0.785        0.806        +0.021
clock gates                                    0.158        0.167        +0.009
flip-flop clock pins (estimate)                2.193        2.049        -0.144
flip-flops, rest                               0.923        0.883        -0.040
combinational                                  2.293        1.131        -1.162
total                                          7.564        6.094        -1.470
=============================================  ===========  ===========  =======

=============================================  ===========  ===========  =======
unit                                           release 1.4  release 1.5  change
=============================================  ===========  ===========  =======
clock tree                                     1.997        1.865        -0.132
pre-adders (lever 8)                           1.484        1.060        -0.424
MAC (lever 11)                                 1.321        1.216        -0.105
lookup (lever 11)                              0.631        0.618        -0.013
window                                         0.593        0.604        +0.011
ALU (lever 11)                                 0.505        0.125        -0.380
stage 1 stream (levers 8 and 11)               0.327        0.019        -0.308
input register (lever 7)                       0.245        0.154        -0.091
context                                        0.139        0.144        +0.005
configuration bus register (lever 7)           0.051        0.004        -0.047
spares, output register, formatting, port      0.200        0.282        +0.082
buffers, reset, scan, unmatched
=============================================  ===========  ===========  =======

Block (the tiles at copy 0's power, the SRAMs at their Liberty view plus the locked
3 mW each):

=============================================  ===========  ===========  ========
unit                                           release 1.4  release 1.5  change
=============================================  ===========  ===========  ========
SRAMs (lever 9)                                114.534      51.740       -62.794
tiles, 12 copies                               90.764       73.132       -17.632
clock spine                                    5.635        5.234        -0.401
crossbar                                       5.033        4.934        -0.099
line buffers (lever 9's gates)                 2.928        2.887        -0.041
stream stages                                  2.426        2.396        -0.030
decoder (lever 10)                             0.235        0.241        +0.006
spares, reset, port buffers, scan              0.250        0.246        -0.004
total                                          221.81       140.81       -81.00
=============================================  ===========  ===========  ========

Each lever's estimate, its measured saving and the failed trials are in R50
(``r50_release15_lever_trials.rst``) and the plan's section "Trials". Lever 9's
estimate was -60 mW for the block; the SRAMs fell by 62.8 mW. Levers 7, 8 and 11
were estimated at -1.1 mW together for the tile and saved 1.47 mW with the tree's
skew limit at 40 ps (R50's table). Lever 10 costs 0.006 mW at the decoder, and its
column copies moved the far tiles' setup from -28.8 ps (R44's second pass) to a
top reading of +36.1 ps at SS with the 20 ps margin in the flow.

Start state of the tile
-----------------------

The tile's figure depends on the start state of tile copy 0's unconfigured second
stream unit. The project's estimate on R52's final tile (``make power-estimate
POWER_STAGE=6_final`` with ``POWER_REGISTER_START=0`` and ``=1``, 2 threads each,
beside the release bars) reads 6.154 mW with every register starting at 0, as in
sign-off's run, and 6.128 mW starting at 1: a spread of 0.026 mW (0.4%). Sign-off's
figure of the same layout is 6.094 mW.

After the pass: the tile's power sources
----------------------------------------

The tile's sign-off reads its IR feeds from ``flow/isp_tile/power_sources.toml``, which
``flow/isp_tile/ir.tcl`` writes from the final layout: a feed at each crossing of a top
M7 strap with a tile M6 strap, in the worst of four positions of the M7 straps. That
file was last written from the tile layout of its day (commit defa481), and nothing
compared it with later layouts. Run on R52's final tile after the pass, the script
takes another position as the worst (VDD feeds from x = 5.672 um in place of 11.072,
VSS from 6.536 in place of 9.236), so R52's tile drop of 0.18% was read at a position
that is not the worst for this layout. The router and the open tool, each running the
script, pick the same position and write the same file; their drop figures differ by
up to 0.8 mV a position.

``make power-sources-check`` now compares each level's committed file with the one that
its script writes from the final layout, in ``make signoff`` and in CI. The top's
sources are bumps on its M9 straps and come out as committed. On R52's layout, with
the tile's old file, the check fails as it should (and it failed on the top's too,
with one feed moved by hand as a bad input):

.. code-block:: text

   power-sources-check isp_tile: flow/isp_tile/power_sources.toml differs from the final layout's sources (build/isp_tile/pnr/ir/power_sources.toml); make tile-power-sources writes them
   1,2c1,2
   < sources.VDD = [["M6", 11.072, 1.977]
   < sources.VSS = [["M6", 9.236, 1.593]
   ---
   > sources.VDD = [["M6", 5.672, 1.977]
   > sources.VSS = [["M6", 6.536, 1.593]

The file was written anew (``make tile-power-sources``), and ``make signoff`` ran again
from a fresh clone (R53).
