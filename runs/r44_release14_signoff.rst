R44 release 1.4 sign-off
========================

``make signoff RUN=R44 SIGNOFF_FLAGS=--record`` in a fresh clone (``/work/r44``, its
``build/`` a link to an empty folder) beside the locked limits, so that the lock check
runs, on 2026-12-22. It took three passes in the same clone and build.

Pass 1, commit f0492ba: both levels laid out, and the top's final clock report
stopped make. The top's branch to the tile pins took 324.5 ps at SS against the
plan's 320 ps budget; every cap held (port to any flop 525.3 of 640 ps, inside a
tile 193.3 of 380, skew 93.0 of 120). The smaller clock buffers make both trees
slower, so the plan's split was drawn again: 370 ps for the branch and 250 ps for the
tile, of the 620 ps budget (commit 828c721).

Pass 2, commit 828c721: the top laid out again and the whole sign-off ran.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   FAIL  slack        35 of 36 items passed, 200 s
           fail setup/func/SS: -0.028803 ns (at least 0), u_cfg_decoder.stage_data[55]$_DFF_P_/QN
           to g_tile[11].u_tile/cfg_data[7]; 322 of 21744 endpoints miss, by 1.667 ns in all
   SIGNOFF FAIL isp_top (not signed off): 29 passed; failed: slack

The tile drew 7.323 mW (t8 of R42). The failing paths are the configuration bus from
the decoder to the far tiles: a chain of about 19 repeaters, 440 ps at SS, launched
at 505 ps and captured at a tile pin at 294 ps. The router's repair on global routes
reached +15.9 ps and was taken back whole, because it cost hold slack elsewhere, and
the final stage got to -23.0 ps. The tile's leaves at 70 ps had made its
configuration inputs need 13 ps more setup at its pins than at 60 ps (t4 and t7 of
R42: -54.7 ps setup and 104.9 ps hold at ``cfg_data[7]`` at SS; t6 and t8: -41.9
and 93.6). Two scratch variants of the top were tried on this tile, with setup repair
that keeps hold buffers and a second setup pass after hold repair, and with the tile
pins aimed 20 and 10 ps later: -22.7 and -26.3 ps, then -3.6 and +0.1 ps in the
flow, with the skew rising to 116.6 and 105.8 ps. None was taken. The tile went back
to 60 ps at SS (commit 0eaa4f2), on which the top had closed in R43.

Pass 3, commit 0eaa4f2: make rebuilt the tile from its floorplan and the top from its
synthesis (which reads the tile's views), then ran the whole sign-off of both levels
and every project script. ``make signoff`` exited 0 after 2,983 s.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SCAN PASS: 4 chains of isp_tile, every output the input delayed by its length
   SCAN PASS: 16 chains of isp_top, every output the input delayed by its length
   XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   SLVT share build/isp_tile/pnr/6_final.def: 886 of 32287 cells, 2.7% against a cap of 35%
   SLVT share build/isp_top/pnr/6_final.def: 2533 of 56784 cells, 4.5% against a cap of 35%
   floorplan check isp_tile: 0 misses
   spare census isp_tile: pass
   spare census isp_top: pass
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's

Both routed netlists were proved equal to the RTL (``EQUIVALENT (exit 0)``, scan_en
low), and the RTL is release 1.3's (``make eco2-fold-check``). The tile's two faults
and the top's one (ECO 2's changes taken back, ALU operation 7's low side) were
caught. ``--record`` wrote the new figures to ``runs/signoff.csv``, so the record
check was not compared in this run; R45 compares them. The final DEFs have sha256
isp_tile fb4407d197ef and isp_top c156e066c3f2.

=======================================  ==================  ==================
figure                                   release 1.3 (R40)   release 1.4 (R44)
=======================================  ==================  ==================
tile power on the workload               8.685 mW            7.564 mW
tile clock network                       5.256 mW            4.347 mW
top's own logic (power - macros)         19.903 mW           16.507 mW
top clock spine                          8.326 mW            5.635 mW
block power                              238.662 mW          221.805 mW
tile setup / hold, sign-off              +44.2 / +8.7 ps     +3.3 / +7.3 ps
top setup / hold, sign-off               +22.1 / +8.7 ps     +6.2 / +9.0 ps
block setup SS / hold FF, flat           +11.0 / +8.8 ps     +1.2 / +8.1 ps
worst crossbar pair, setup / hold        +48.5 / +44.9 ps    +11.9 / +29.5 ps
skew at SS, flat                         97.6 ps             109.4 ps
port to any flop at SS, flat             462.3 ps            522.9 ps
IR drop, tile / top                      0.23% / 1.14%       0.19% / 1.07%
SLVT share, tile / top                   11.7% / 14.7%       2.7% / 4.5%
cell area, tile / top                    5,752 / 8,330 um2   5,652 / 8,009 um2
=======================================  ==================  ==================

Power by group and unit, release 1.3 against release 1.4 (``runs/reports/power_*``):

=====================================  ========  ========
tile group or unit (mW)                1.3       1.4
=====================================  ========  ========
clock tree ahead of the gates          1.688     1.211
clock tree behind the gates            1.145     0.785
clock gates                            0.171     0.158
flip-flop clock pins (estimate)        2.252     2.193
flip-flops, the rest                   0.968     0.923
combinational                          2.461     2.293
pre-adders                             1.619     1.484
MAC                                    1.367     1.321
lookup                                 0.655     0.631
window                                 0.594     0.593
ALU                                    0.594     0.505
=====================================  ========  ========

At the top the clock spine fell from 8.33 to 5.64 mW, the crossbar from 5.48 to
5.03, the line buffers from 3.09 to 2.93 and the stream stages from 2.51 to 2.43 mW.
Each lever's measured saving against the plan's estimate is in R42 and R43.

The flat report's header names commit 0eaa4f2 "with uncommitted changes": the clone's
``runs/signoff.csv`` had just been renewed by ``--record``.
