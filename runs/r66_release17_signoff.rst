R66 release 1.7 sign-off
========================

``make signoff RUN=R66 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 67a0883
(``/work/r66``, its ``build/`` a link to an empty folder) beside the locked limits, on
2026-12-23. Since R65 the bench holds the three new tests in its reset run, its reset
monitor counts a reset that holds a shift from the end of the shift, and the slot
assertions of the RTL stop with ``scan_en`` (run record R65).

The first invocation, from 22:07, passed ``--record --release`` together. Sign-off
refused that at once at both levels (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), after make had built both levels
from synthesis into the empty build folder; the project scripts then ran and passed
but for the two that read sign-off's folders. The second invocation, with
``--record`` alone, ran in the same clone and build from 22:38 to 23:14 (36 minutes).
Its layouts were those that the first invocation had built, and no layout target ran
again. ``make`` exited 0.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SCAN PASS: 4 chains of isp_tile, every output the input delayed by its length
   SCAN PASS: 16 chains of isp_top, every output the input delayed by its length
   FLAT PASS: setup and hold at least zero in 4 runs
   XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   == bench ...: pass                        make gate-checks, 12 of 12 runs with the checks bound in
   formal: isp_clock_gate_shift: passed
   SLVT share build/isp_tile/pnr/6_final.def: 993 of 32620 cells, 3.0% against a cap of 35%
   SLVT share build/isp_top/pnr/6_final.def: 4115 of 57343 cells, 7.2% against a cap of 35%
   floorplan check isp_tile: 0 misses
   floorplan check isp_top: 0 misses
   spare census isp_tile: pass               reach 16.1 um
   spare census isp_top: pass                reach 51.1 um
   power-sources-check isp_tile: flow/isp_tile/power_sources.toml equals the final layout's sources
   power-sources-check isp_top: flow/isp_top/power_sources.toml equals the final layout's sources
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's
   every derived margin is within the flow's (make endpoint-compare)
   equiv-release-1.6: tile 8,014 flip-flops and 177 clock gates; top 9,115 and 258, 28 flip-flops left out by the list

Both final DEFs equal R65's (sha256 isp_tile b544fca131ff, which is release 1.6's,
isp_top aa9b9bdf3a04), and so does every figure of both sign-off reports, but the
tile's coverage, the run times and the top's shortest bench run, which moved with the
tests. The top's gate-level runs passed from every start,
``test=reset,tile_high_registers,refusal_flag,scan_reset`` included. The top's
mutants are 28 of 30, the same two survivors as release 1.6 (the clock-gate inversion
and tile 11's window shape bit 0), control 20 of 20.

The tile's coverage fell from R65's 100% to 99.5% of lines and 99.3% of branches. The
branch missed is the new one that clears the slot assertion's qualifier while
``scan_en`` is high (``rtl/tile/isp_tile.sv``, ``coverage/uncovered.txt``). The tile's
own benches never raise ``scan_en``; the top's bench takes the branch in
``scan_reset``, and the top reads 100%. It stays above the 90% limit, and no exclusion
was added.

Results against release 1.6 (R61):

==============================================  ===============  ===============
figure                                          release 1.6      release 1.7
==============================================  ===============  ===============
setup at SS, sign-off, tile / top               +3.7 / +5.5      +3.7 / +9.7 ps
hold at FF, sign-off, tile / top                +7.5 / +10.3     +7.5 / +9.5 ps
setup at SS / hold at FF, flat                  +3.6 / +7.5      +3.6 / +7.5 ps
flat setup at SS / hold at FF at the top        +9.3 / +10.3     +11.1 / +9.5 ps
worst crossbar pair, setup SS / hold FF         +9.3 / +46.4     +11.1 / +46.4 ps
clock insertion inside a tile, SS / FF          196.2 / 125.4    196.9 / 126.2 ps
clock insertion, port to any flop, SS / FF      515.1 / 342.1    500.9 / 331.3 ps
clock skew, SS / FF, flat                       99.7 / 71.9      104.3 / 70.2 ps
clock slew at flop pins, TT, tile / top         43.1 / 30.5      43.1 / 32.1 ps
power, tile / block                             6.473 / 146.50   6.473 / 147.62 mW
power, top's own logic                          16.97            18.09 mW
static IR drop, tile / top                      0.15% / 0.90%    0.15% / 1.53%
SLVT share, tile / top                          3.0% / 4.1%      3.0% / 7.2%
coverage, lines, tile / top                     100% / 100%      99.5% / 100%
mutants, main bench, tile / top                 29 / 28 of 30    29 / 28 of 30
synthesized cells, tile / top                   26,896 / 27,909  26,896 / 27,968
largest shortfall, top, setup / hold            1.38 / 1.24      0.21 / 1.52 ps
==============================================  ===============  ===============

The top's clock tree ahead of the gates grew from 286 to 381 cells (3.93 to 4.80 mW,
``runs/reports/power_isp_top.txt``), which moves the insertion and the skew. The
worst static drop, 10.73 mV, is at ``clkbuf_leaf_10_clock_trunk_north_3_output`` at
(380.3, 187.4) um, at the end of the short rows in the 10 um gap between channel 1's
two slot-0 SRAMs; cells 1 um to the west read 1 mV less, and the average drop is
0.56 mV. It was not taken further, since it stays under the 2% limit.
