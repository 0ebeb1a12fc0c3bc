R17 make signoff from a clean checkout
======================================

``make signoff`` in a fresh clone at commit 886098c with an empty ``build/``, then
``make handoff`` in the same clone. The target builds both levels to GDS, runs the
whole sign-off of the tile and then of the top, and then the project's own scripts.
It passed in 3,218 seconds (54 minutes), and the hand-off took 11 seconds more.

This is the run by which the block is signed off: one ``make signoff`` from a clean
checkout, SIGNOFF PASS at both levels, and every script passed.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   equiv-final     isp_tile: EQUIVALENT; isp_top: EQUIVALENT (scan_en = 0, scan outputs left out)
   scan-shift      SCAN PASS: 4 chains of isp_tile; SCAN PASS: 16 chains of isp_top
   flat-timing     the three committed reports written again byte for byte
   xcheck          XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   slvt            routed: tile 784 of 32,326 cells, 2.4%; top 873 of 54,908, 1.6%
   floorplan-check isp_tile: 0 misses; isp_top: 0 misses

Every figure equals R15's: setup +20.5 ps in the tile and +14.9 ps at the top, hold
+5.1 ps and +9.7 ps, power 7.82 mW a tile and 225.0 mW for the block, static drop
0.19% and 1.12%, DRC clean in the sampled windows, mutants 29 of 30 at each level,
coverage 100%, 344,821 cells over both levels. The verdict lines are in
``reports/isp_tile_signoff.txt`` and ``reports/isp_top_signoff.txt``.

The first try, at commit 1e6ba3e, stopped after 190 seconds in the top's layout: the
layout's own insertion report read 120.9 ps of skew against the 120 ps limit. The
top had been synthesized without the tile's views, because the Makefile took them
only where they existed when make started, and a single make from an empty build
starts before the tile is laid out. CI synthesizes the top in a make of its own after
the tile's layout, so it always had them, and its layout read 108.0 ps on the same
commit. Commit e98ea19 makes the top's synthesis depend on the views; this run then
synthesized the top with them and gave the layout of R15 and R16 byte for byte
(the final DEFs of both levels had the checksums of R16's).

CI was started beside this run. Together they ran out of the machine's 47 GB of
memory, and the kernel stopped a router check of CI's tile layout (``routing``,
``openroad exited with -9``), so that CI run failed and was stopped. Sign-off and CI
are not to be run side by side on this machine. CI ran again alone afterwards (R18).

The hand-off in ``build/handoff/`` holds, for each level, the GDS, LEF abstract,
Liberty at SS, TT and FF, routed netlist, SPEF and the SDC by mode, and beside them
the crossbar pair report and the flat timing report with the per-tile insertion.
