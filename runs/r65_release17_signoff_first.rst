R65 release 1.7 sign-off, first pass: the top fails on its bench
==================================================================

``make signoff RUN=R65 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 341b967
(``/work/r65``, its ``build/`` a link to an empty folder) beside the locked limits,
on 2026-12-23 from 20:47 to 21:56 (69 minutes, 8 threads a layout step). It is the
first pass of release 1.7: release 1.6's sources with the three mends (a tile write
at register 128 or above ignored, the refused binding's flag held through the clear,
the assertions of ``checks/`` qualified by ``scan_en`` at the edges that they compare)
and their three tests, each a bench run of its own.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL isp_top (not signed off): 28 passed; failed: design, gatesim; not applicable: frozen, antenna, rebuilt, record
   FAIL  design       13 of 14 items passed, 64 s
           fail bench/runs: 15 runs (at most 12)
   FAIL  gatesim      29 of 30 items passed, 546 s
           fail final/test=scan_reset: fails from seed1, seed2, seed3, ones: %Error: isp_tile.sv:133:
           Assertion failed in isp_tb.dut.u_g_tile[0].u_tile.input_slot

Every other check of both levels passed, and so did every project script after
them (scan shift, flat timing, the four-state run, ``make gate-checks`` with fifteen
runs, the scan-shift proof, SLVT share, floorplan, spare census, power sources,
abstracts, endpoint comparison and ``make equiv-release-1.6``). ``make`` exited 1 with
``signoff: failed: isp_top``.

Causes and fixes
----------------

- Sign-off's design check allows twelve bench runs. Each new test counted its frames
  from power-up, so each had been given a run of its own. Each now starts with a reset
  of twelve low edges, and the three follow the reset test in its run
  (``+test=reset,tile_high_registers,refusal_flag,scan_reset``, commit 8602409).
- On the scan-stitched netlist the top's flops shift while ``scan_en`` is high, the
  reset's synchronizer and pipeline and the register at each tile's ``rst_n`` pin
  included. The outputs toggled inside the reset, which the bench's reset monitor
  judged from the first low sample of ``rst_n`` (``tready 0 or m_tvalid 1 not low in
  reset`` from cycle 67), and each tile, which runs as RTL there, saw its reset fall
  and rise with shifted inputs, so its ``input_slot`` assertion fired. The monitor now
  counts a reset that holds a shift from the first edge with ``scan_en`` low (commit
  8602409), and the slot assertions of the tile, the line buffer and the output stage
  stop with ``scan_en`` and wait for the reset after it (commit 67a0883). Synthesis
  drops those qualifiers, and both synthesized netlists are byte for byte R65's.
- Before the next pass, the combined reset run was built against R65's final netlist
  of the top with the mended bench and RTL, in the sign-off's own gate-level build
  command in a scratch folder, and passed from three random starts and from all ones.

Figures
-------

The tile's final DEF equals release 1.6's (sha256 b544fca131ff), and its figures are
R61's. The top's final DEF is new (sha256 aa9b9bdf3a04). Its figures, which R66
repeats:

==============================================  ===============  ===============
figure                                          release 1.6      R65
==============================================  ===============  ===============
setup at SS, sign-off, top                      +5.5 ps          +9.7 ps
hold at FF, sign-off, top                       +10.3 ps         +9.5 ps
flat setup / hold at the top                    +9.3 / +10.3     +11.1 / +9.5 ps
power, block                                    146.50 mW        147.62 mW
static IR drop, top                             0.90%            1.53%
SLVT share, top                                 4.1%             7.2%
top mutants, main bench                         28 of 30         28 of 30
==============================================  ===============  ===============

Not counted: this run signed off the tile only.
