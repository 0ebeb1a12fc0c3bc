R12 First whole sign-off run of the top
=======================================

``signoff run signoff/isp_top.toml`` on the R11 layout at commit 679b718, with
``patience = 4`` added to the configuration, 70 minutes, most of it in DRC. Verdict
SIGNOFF FAIL: 24 checks passed, six failed.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed2, seed3: %Error: isp_tile.sv:106:
           Assertion failed in isp_tb.dut.u_g_tile[1].u_tile.input_slot
   FAIL  equiv        5 of 6 items passed
           fail macros: 48 of 3616 macro inputs differ from the synthesised netlist:
           g_tile[9].u_tile/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed
           fail macros: 48 of 3616 macro inputs differ from the RTL: ...
   FAIL  levels       build/signoff/isp_tile/report.json says PASS, but changed since:
           rtl/tile/isp_tile.sv, rtl/top/isp_linebuf.sv, rtl/top/isp_output_stage.sv
   ERROR record       runs/signoff.csv has no row for isp_top
   PASS  slack 36/36, clocks 10/10, electrical 13/13, routing 6/6, drc 3/3, lvs 7/7,
         power 3/3, ir 2/2, bench 15/15, coverage 3/3, mutants 2/2, size, structure,
         design, placement, macros, grid, corners, parasitics, sdc, constrained,
         exceptions, goals

The figures of the checks that passed:

==========================  ==========================================
figure                      value
==========================  ==========================================
setup slack, func, SS       +14.9 ps
hold slack, func, FF        +9.7 ps
clock latency, top flops    459 ps at SS
top flop skew               46.6 ps (top registers only)
power on the workload, TT   225.0 mW (208.4 mW in tiles and SRAMs)
static IR drop, VDD         1.12% (7.8 mV), against the top's 2%
DRC                         0 violations in 392 of 1,960 windows
router violations           0
mutants                     96.7% of all, 100% of control
coverage                    100% of lines and branches
==========================  ==========================================

Causes and fixes:

- The shift-mode ``[[crossing]]`` entry for ``rst_n`` matched nothing, because sign-off
  does not search shift mode for crossings. The entry is removed; the functional
  entry stays.
- Gate-level runs of the final netlist failed from two random starts. The tile's
  reset register started low for a single cycle, set the slot assertion's qualifier,
  and the next cycle the assertion checked link registers that no reset had cleared.
  The qualifiers in the tile, the line buffer and the output stage now wait for eight
  cycles of reset in a row, which the seven registers of the reset pipeline cannot
  give from a random start (commit 5e8ca2d). Synthesis drops them, and both netlists
  are byte for byte unchanged, so the layouts stand.
- The tiles' ``scan_in`` pins, tied low in the RTL and synthesized netlist, are driven
  by the top's chains in the routed netlist. The ``[[inserted]]`` entry now names them
  (``g_tile*/scan_in*``).
- ``levels`` follows from the RTL change: the tile needs a new whole run.
- ``record`` needs a run with ``--record``.

The top's workload power and IR drop are now measured: 225 mW and 1.12%, where R06
had only a vectorless figure.
