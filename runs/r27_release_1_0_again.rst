R27 release 1.0 signed off again by name
========================================

``make signoff-release-1.0 RUN=R27`` in the working copy at commit 62d56a4, on the
layouts of release 1.0 that R24 and R26 had rebuilt byte for byte (sha256
18c6ae947f4f and 4a1a6f287504). It passed (exit 0) in 2,256 seconds.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own scripts passed on release 1.0: both routed netlists EQUIVALENT to
the released RTL with scan_en held low, 4 tile and 16 top scan chains, flat timing,
the four-state reset run, SLVT share (tile 4.5%, top 10.0%) and 0 floorplan misses.
Sign-off's figures are R20's, and so is every line of the flat reports below their
header.

Release 1.0's flat reports now live in ``runs/reports/release-1.0``. The copies first
committed there (5347361) were not R20's, as that commit says: the release 1.0
hand-off, built before the commit, had written them again from a working copy with
uncommitted changes and no run name. The reports were then written again from R27's
flat timing in a clean working copy, with R27 named in their header. Their lines
below the header equal R20's.
