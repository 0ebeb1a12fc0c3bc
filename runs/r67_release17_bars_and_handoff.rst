R67 release 1.7 release bars and hand-off
=========================================

``signoff run signoff/isp_tile.toml --release`` and ``signoff run
signoff/isp_top.toml --release``, each into a folder of its own, in R66's clone at
commit 67a0883 on R66's build, beside the locked limits, on 2026-12-23. Both passed,
with nothing open, the record check against R66's ``runs/signoff.csv`` and the lock
check included:

.. code-block:: text

   SIGNOFF PASS isp_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's bars took 14 minutes from 23:22. The top's first attempt ran beside them
and was stopped after 3.7 minutes by the machine's memory limit (the kernel killed
its Python process at 8.9 GB resident, after its grid check); it is not counted. The
top's bars then ran alone from 23:56 and passed in 34 minutes. The verdict lines are
in ``runs/reports/isp_tile_release.txt`` and ``isp_top_release.txt``.

``make handoff`` and then ``make handoff-check`` ran in the same clone, first at
commit 67a0883 and again after it was brought to commit 73c11fe, whose changes after
67a0883 are records, documents and comments of the sign-off configuration only; no
layout target ran again. The second took 1.5 minutes and passed. ``release.txt``
reads "release 1.7, commit 73c11fe". The read-back timed each level's LEF and
Liberty in a wrapper with the hand-off SDC of each mode and grade at every corner, 51
rows, 0 failures, with the same figures in both runs; worst setup and hold in ps:

========  =======  ======  =======  ======  ======
level     mode     corner  period   setup   hold
========  =======  ======  =======  ======  ======
isp_tile  func     SS      625.0    +15.7   +44.2
isp_tile  func     TT      625.0    +69.8   +25.3
isp_tile  func     FF      625.0    +102.0  +16.4
isp_tile  func667  SS      667.0    +57.7   +44.2
isp_tile  func667  TT      667.0    +111.8  +25.3
isp_tile  func667  FF      667.0    +144.0  +16.4
isp_top   func     SS      625.0    +43.7   +64.1
isp_top   func     TT      625.0    +116.8  +45.9
isp_top   func     FF      625.0    +153.6  +35.6
isp_top   func667  SS      667.0    +85.7   +64.1
isp_top   func667  TT      667.0    +158.8  +45.9
isp_top   func667  FF      667.0    +195.6  +35.6
========  =======  ======  =======  ======  ======

The tile's rows equal release 1.6's (R62), as its layout does. At 667 ps every
reading has 42.0 ps more setup than at 625 ps and the same hold. The shift mode at
10 ns passed at every corner.
