R61 release 1.6 sign-off, one clean pass
========================================

``make signoff RUN=R61 SIGNOFF_FLAGS=--record`` in a fresh clone of commit b7e0c78
(``/work/r61``, its ``build/`` a link to an empty folder) beside the locked limits, so
that the lock check runs, on 2026-12-23 from 09:22 to 10:21 (59 minutes, 8 threads a
layout step). Since R60 (commit 0fecfd9) flat timing takes the top's port budgets
from the hand-off's constraints and fails under zero (commit 357436e), and the layout
pictures were drawn anew; no source of either layout changed. It built both levels
from synthesis at 625 ps, signed off the tile, then the top, and ran every project
script, in one pass with no fix between. ``make`` exited 0. For its first 54 minutes
``make release-1.5`` ran beside it in another build (run R63), whose top sign-off the
machine's memory limit stopped; nothing of R61 was stopped.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SCAN PASS: 4 chains of isp_tile, every output the input delayed by its length
   SCAN PASS: 16 chains of isp_top, every output the input delayed by its length
   FLAT PASS: setup and hold at least zero in 4 runs
   XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   == bench ...: pass                        make gate-checks, 12 of 12 runs with the checks bound in
   formal: isp_clock_gate_shift: passed      k-induction, and the broken cell's task fails
   SLVT share build/isp_tile/pnr/6_final.def: 993 of 32620 cells, 3.0% against a cap of 35%
   SLVT share build/isp_top/pnr/6_final.def: 2334 of 56739 cells, 4.1% against a cap of 35%
   floorplan check isp_tile: 0 misses        (68.5% at the floorplan)
   floorplan check isp_top: 0 misses
   spare census isp_tile: pass               reach 16.1 um
   spare census isp_top: pass                reach 51.1 um
   power-sources-check isp_tile: flow/isp_tile/power_sources.toml equals the final layout's sources
   power-sources-check isp_top: flow/isp_top/power_sources.toml equals the final layout's sources
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's
   every derived margin is within the flow's (make endpoint-compare)
   equiv-release-1.5: tile 8,014 flip-flops and 177 clock gates, top 9,131 and 258, every register paired

Both routed, scan-stitched netlists were proved equal to the RTL (``make
equiv-final``). Both final DEFs equal R60's (sha256 isp_tile b544fca131ff, isp_top
1201a4871861), and so do sign-off's figures, which ``--record`` wrote to
``runs/signoff.csv``. The verdict lines of both runs are in
``runs/reports/isp_tile_signoff.txt`` and ``isp_top_signoff.txt``.

Results against release 1.5 (R53, at 667 ps):

==============================================  ===============  ===============
figure                                          release 1.5      release 1.6
==============================================  ===============  ===============
period, functional                              667 ps           625 ps
setup at SS, sign-off, tile / top               +7.9 / +36.1     +3.7 / +5.5 ps
hold at FF, sign-off, tile / top                +9.6 / +14.3     +7.5 / +10.3 ps
setup at SS / hold at FF, flat                  +3.2 / +9.7      +3.6 / +7.5 ps
flat setup at SS at the top                     +29.3            +9.3 ps
worst crossbar pair, setup SS / hold FF         +38.6 / +52.6    +9.3 / +46.4 ps
clock insertion inside a tile, SS / FF          191.0 / 118.7    196.2 / 125.4 ps
clock insertion, port to any flop, SS / FF      471.1 / 309.5    515.1 / 342.1 ps
clock skew, SS / FF, flat                       87.6 / 63.2      99.7 / 71.9 ps
clock slew at flop pins, TT, tile / top         38.4 / 28.8      43.1 / 30.5 ps
power, tile / block                             6.094 / 140.81   6.473 / 146.50 mW
power, top's own logic                          15.94            16.97 mW
static IR drop, tile / top                      0.17% / 0.69%    0.15% / 0.90%
SLVT share, tile / top                          3.2% / 3.2%      3.0% / 4.1%
mutants, main bench, tile / top                 29 / 28 of 30    29 / 28 of 30
coverage, lines and branches                    100%             100%
synthesized cells, tile / top                   27,194 / 27,928  26,896 / 27,909
==============================================  ===============  ===============

The tile's mutant campaign caught 30 of 30 with its extra benches and 29 by the main
bench alone (96.7%), control 19 of 20 by the main bench, as in release 1.5; the top's
caught 28 of 30, control 20 of 20. The bench ran the workload at 2 cycles a pixel.

Power on the workload at TT, by group (``runs/reports/power_isp_*.txt``; release 1.5's
in ``runs/reports/release-1.5``), in mW:

==========================================  ========  ========  ========  ========
group                                       tile 1.5  tile 1.6  top 1.5   top 1.6
==========================================  ========  ========  ========  ========
clock tree ahead of the gates               1.059     1.141     3.847     3.931
clock tree behind the gates                 0.806     0.836     1.387     1.507
clock gates                                 0.167     0.159     0.306     0.351
flip-flop clock pins (estimate)             2.049     2.204     3.271     3.491
flip-flops, the rest                        0.883     1.011     1.320     1.407
combinational                               1.131     1.121     5.805     6.282
SRAMs, Liberty part                         --        --        3.740     3.853
SRAMs, the locked 3 mW each                 --        --        48.000    48.000
tiles, twelve at the tile's figure          --        --        73.132    77.676
total                                       6.094     6.473     140.809   146.497
==========================================  ========  ========  ========  ========

By unit, the tile's clock tree draws 1.978 mW (1.865), the MAC 1.313 (1.216), the
pre-adders 1.138 (1.060), the lookup and the window 0.651 each (0.618 and 0.604), and
the top's clock spine 5.437 (5.234), the crossbar 5.354 (4.934), the line buffers
3.021 (2.887) and the stream stages 2.643 (2.396), release 1.5's in brackets. At the same
energy a cycle power would grow by 6.7% with the clock. The tile's 6.2% and the
block's 4.0% are less, since the SRAMs' locked 3 mW does not follow the clock and the
tile's repair left fewer clock buffers (360 against 419).

Worst setup by group at SS on the final layouts, in each level's own reading
(``make slack-groups GROUP_STAGES=6_final`` on the same DEFs), against release 1.5's
final layouts read at 625 ps (R57):

=======================  ==========  ======  =======================  ==========  ======
tile group               1.5 at 625  1.6     top group                1.5 at 625  1.6
=======================  ==========  ======  =======================  ==========  ======
pre-adder                -38.3       +3.6    tile to crossbar         -4.9        +7.3
MAC lanes                -38.8       +4.0    crossbar to tile         +61.5       +65.3
rounding and saturation  -36.9       +6.0    configuration to tiles   +74.9       +66.5
ALU                      -37.9       +5.4    into SRAMs               +67.8       +64.4
lookup                   -36.7       +4.5    out of SRAMs             +209.1      +227.9
window                   -3.9        +38.8   SRAM clock gates         +141.2      +100.5
contexts                 +76.2       +121.3  clock-gate enables       -5.1        +27.9
clock-gate enables       +27.0       +74.2   line buffers             -7.9        +20.1
input register           +132.6      +162.5  decoder                  +8.7        +35.8
configuration bus        +144.9      +145.4  stream inputs            +13.3       +28.0
format and output        +104.0      +125.9  stream outputs           -10.8       +4.8
output ports             +7.2        +6.9    output ports             -4.5        +25.2
=======================  ==========  ======  =======================  ==========  ======

The endpoint comparison on these layouts (``runs/reports/endpoint_compare.txt``)
gives the largest shortfalls of the flow against the worse of flat timing and
sign-off: 0.21 ps of setup and 0.11 ps of hold in the tile, 1.38 and 1.24 ps at the
top, under the margins of 2 and 2 ps and of 4 and 3 ps.

Not run: the TT corner's timing beyond sign-off's own; the 1.5 GHz grade's timing,
which only the hand-off's read-back gives (R62).
