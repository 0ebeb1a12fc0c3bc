R54 release 1.5's release bars and hand-off
===========================================

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``, in R53's
clone at commit 0442351 with R53's build and its renewed ``runs/signoff.csv``, both
levels side by side, on 2026-12-23 from 05:24 (tile done at 05:50, top at 06:03).
Both passed, the record check included:

.. code-block:: text

   SIGNOFF PASS isp_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 31 passed; not applicable: frozen, antenna, rebuilt

By the main bench alone, as a release counts them:

=====================  ===========================  ===========================
figure                 release 1.4 (R45)            release 1.5 (R54)
=====================  ===========================  ===========================
tile mutants, all      29 of 30 (96.7%)             29 of 30 (96.7%)
tile mutants, control  19 of 20 (95.0%)             19 of 20 (95.0%)
top mutants, all       29 of 30 (96.7%)             28 of 30 (93.3%)
top mutants, control   20 of 20 (100%)              20 of 20 (100%)
coverage, both levels  100% lines and branches      100% lines and branches
=====================  ===========================  ===========================

The tile's survivors are release 1.4's: the clock-gate inversion (design review, case
16) and a reset condition of ``mac.stream`` that the tile's extra benches catch. At
the top, the clock-gate inversion survives as before, and bit 0 of tile 11's stream-0
window shape is a new survivor, which ``centre_shape`` in ``checks/`` catches and the
locked bench does not (``checks/README.rst``, section "Mutants"). The top's figure is
one under release 1.4's, a listed miss against the release's aim of mutants at or
above release 1.4's; the bench is locked, so it stays listed in the README.

Then ``make handoff RUN=R53`` and ``make handoff-check`` in the same clone, pulled to
commit 0470b91 (documents and records only since 0442351): both exited 0 (40 s and
74 s), ``release.txt`` reads "release 1.5, commit 0470b91", and the read-back gave
``result PASS (0 failures)``: every file of both levels present, the GDS pins against
the LEF (204 tile pins, 187 top pins), the SDC files self-contained, and each level's
LEF and Liberty timed in a wrapper with the hand-off SDC at every corner in both
modes, with worst setup and hold in func mode of:

==========  ================  ================  ================
level       SS setup / hold   TT setup / hold   FF setup / hold
==========  ================  ================  ================
isp_tile    46.0 / 51.7 ps    105.5 / 29.7 ps   140.0 / 16.6 ps
isp_top     60.6 / 75.9 ps    145.3 / 50.5 ps   184.8 / 36.8 ps
==========  ================  ================  ================

The wrapper's figures are the hand-off views' own, with the port delays of the
hand-off SDC; they are not sign-off's.
