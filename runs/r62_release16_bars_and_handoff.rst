R62 release 1.6 release bars and hand-off
=========================================

``signoff run signoff/isp_tile.toml --release`` and ``signoff run
signoff/isp_top.toml --release``, each into a folder of its own, in R61's clone at
commit b7e0c78 on R61's build, beside the locked limits, on 2026-12-23. Both passed,
with nothing open, the record check against R61's ``runs/signoff.csv`` and the lock
check included:

.. code-block:: text

   SIGNOFF PASS isp_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's bars took 24 minutes and the top's 35, side by side from 11:03 and 10:50.
Each first attempt failed for the machine, not the design: at 10:35 the disk was full
with the build folders of earlier runs, so the tile's sixteen faults could not copy
the project (``[Errno 28] No space left on device``, faults 1 of 16) and the top's
gate-level compile could not write its object file, which also failed the power, drop
and goal checks that follow from it. The old build folders were deleted, 107 GB were
then free, and both bars ran again on the same build; the first attempts' outputs were
removed. The verdict lines are in ``runs/reports/isp_tile_release.txt`` and
``isp_top_release.txt``.

``make handoff`` and then ``make handoff-check`` ran in the same clone after it was
brought to commit 234eac5, whose changes after b7e0c78 are records and documents
only; no layout target ran again. They took 2.3 minutes and passed. ``release.txt``
reads "release 1.6, commit 234eac5". The read-back timed each level's LEF and
Liberty in a wrapper with the hand-off SDC of each mode and grade at every corner, 51
rows, 0 failures; worst setup and hold in ps:

========  =======  ======  =======  ======  ======
level     mode     corner  period   setup   hold
========  =======  ======  =======  ======  ======
isp_tile  func     SS      625.0    +15.7   +44.2
isp_tile  func     TT      625.0    +69.8   +25.3
isp_tile  func     FF      625.0    +102.0  +16.4
isp_tile  func667  SS      667.0    +57.7   +44.2
isp_tile  func667  TT      667.0    +111.8  +25.3
isp_tile  func667  FF      667.0    +144.0  +16.4
isp_top   func     SS      625.0    +34.0   +69.0
isp_top   func     TT      625.0    +110.7  +43.9
isp_top   func     FF      625.0    +150.6  +28.2
isp_top   func667  SS      667.0    +76.0   +69.0
isp_top   func667  TT      667.0    +152.7  +43.9
isp_top   func667  FF      667.0    +192.6  +28.2
========  =======  ======  =======  ======  ======

At 667 ps every reading has 42.0 ps more setup than at 625 ps and the same hold. The
shift mode at 10 ns passed at every corner. The 1.5 GHz grade is timed by this
read-back only.
