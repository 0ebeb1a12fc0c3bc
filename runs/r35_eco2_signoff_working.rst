R35 release 1.3 signed off in the working copy
==============================================

``make signoff`` of release 1.3 in the working copy, with ``--record`` for the new
configurations ``isp_tile-eco2`` and ``isp_top-eco2``, whose figures went into
``runs/signoff.csv`` (commit 3e1d47e). It ran on the layouts of R34's stage scripts,
from commit 901c017 with the changes that 3e1d47e holds, and took 47.7 minutes.

What failed on the way
----------------------

Three earlier tries in the same working copy stopped or failed:

- The design check allows at most 12 bench runs, and the list had 14 (the twelve of
  release 1.2 and the new ``reserved`` and ``geometry`` tests): ``fail bench/runs: 14
  runs (at most 12)``. The new tests now run in turn after others, as
  ``+test=alu,step,reserved`` and ``+test=framing,geometry``.
- In that chain the reserved test counted frames from the start of the run:
  ``ERROR cycle 33299: stream 0: 256 frames out, expected 156``. Both new tests now
  count from their own start.
- The sign-off read a copy of the patched sources made before the bench patch
  changed, because nothing in ``make signoff`` made that copy again. The target now
  depends on it.
- Without rows for the new configurations the record check stopped the tile's run
  (``runs/signoff.csv has no row for isp_tile-eco2``), so this run recorded them.

The run
-------

.. code-block:: text

   SIGNOFF PASS isp_tile-eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top-eco2: 31 passed; not applicable: antenna, rebuilt, record
   frozen (tile)  base_layers, pins, pin_order, outline, clock_tree: 0 changes;
                  layers M7, M8, M9, V6, V7, V8: 0 changes
   cells_added 0  cells_removed 0  cells_moved 0  cells_resized 0
   nets_rerouted 10 (tile), 7 (top)
   faults 2 of 2 (tile), 1 of 1 (top)
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's
   isp_tile: verdict PASS: 11 layers differing, all among the changed masks
   isp_top: verdict PASS: 13 layers differing, all among the changed masks
   spare census isp_tile: pass     spare census isp_top: pass
   floorplan check isp_tile: 0 misses   floorplan check isp_top: 0 misses
   exit 0

The tile's layers M7 to M9 and V6 to V8 hold nothing in either release, so their part
of the tile's ``[frozen]`` check is empty. The equivalence checker proved both routed
netlists equal to the patched RTL, and the scan shift ran all 4 tile and 16 top
chains.

Timing against release 1.2
--------------------------

The tile's sign-off figures equal R30's (+44.2 / +8.7 ps, 8.69 mW). The top's setup is
+22.1 ps against R30's +23.0, and flat setup +11.0 ps against +11.1; flat hold
(+8.8 ps), the crossbar pairs and the skew are unchanged. We read both paths:

- Flat timing's worst path is R30's, from ``u_crossbar.u_cfg_receiver.apply`` to
  ``u_crossbar.slot_source[245]``, which the patch doesn't touch. Its launching clock
  reads 0.1 ps later at ``clock_trunk_north_1`` (30.9 against 31.0 ps), and nothing
  else on the path moves.
- The top's worst path in sign-off runs from ``m_axis0_tready`` to
  ``u_output_stage0.dropping``, as in R30. Its data and capture are R30's to within
  0.2 ps, but the input budget now counts from another reference register
  (``u_input_stage1.column[5]``, 451.3 ps, where R30's was
  ``u_input_stage0.u_geometry.height[4]`` at 450.2 ps). The north trunk's first net,
  ``clock_trunk_north_0_output``, has 0.04 fF more in the ECO's SPEF (9.999 against
  9.957 fF), since the new top wires pass beside it, and the arrivals at the port
  registers move by about 0.1 ps, which is enough to change the register nearest
  their mean.

So the flat aim of +11.1 ps is missed by 0.1 ps, on a path that the patch didn't
touch, and no path fails. A metal change that held the trunk's neighbourhood as drawn
would need the routing of R34's "not done" note.

Seen to fail
------------

- The equivalence checker, given the patched tile netlist and release 1.2's RTL:
  ``Verdict: NOT-EQUIVALENT (exit 1)``, first at ``link_out_data[12]``.
- ``make eco2-start-check`` with one digit of the tile's checksum changed:
  ``build/isp_tile/pnr/6_final.def: FAILED`` and exit 2.
- ``make eco2-gds-compare-fault`` moves one buffer of the patched tile by a site: the
  compare lists 15 base layers and fails, as it must.
- The spare census on R33's trial DEF without the trial's spare listed, and with
  another spare listed, fails both ways (the census's own record).

Mutants: the tile's benches caught 30 of 30 and 20 of 20 control mutants, the main
bench alone 96.7% and 95.0%, which is what binds at a release; the top's caught 29 of
30, the survivor being the clock-gate inversion of earlier releases (design review,
case 16), and 20 of 20 control.
