R45 release 1.4's release bars and hand-off
===========================================

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``, in R44's
clone at commit 0eaa4f2 with R44's build and its renewed ``runs/signoff.csv``; the
tile's ran beside R44's top sign-off, the top's alone after it, on 2026-12-22. Both
passed, the record check included:

.. code-block:: text

   SIGNOFF PASS isp_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (1,168 s)
   SIGNOFF PASS isp_top: 31 passed; not applicable: frozen, antenna, rebuilt                   (1,396 s)

By the main bench alone, as a release counts them:

=====================  ===========================  ===========================
figure                 release 1.3 (R38)            release 1.4 (R45)
=====================  ===========================  ===========================
tile mutants, all      29 of 30 (96.7%)             29 of 30 (96.7%)
tile mutants, control  19 of 20 (95.0%)             19 of 20 (95.0%)
top mutants, all       29 of 30                     29 of 30 (96.7%)
top mutants, control   20 of 20                     20 of 20 (100%)
coverage, both levels  100% lines and branches      100% lines and branches
=====================  ===========================  ===========================

The survivors are the ones that earlier releases list: the clock-gate inversion
(design review, case 16) at both levels, and at the tile a reset condition of
``mac.stream`` that the tile's extra benches catch. The bench is locked, so they stay
listed in the README. Every fault was caught again: at the top, the odd-geometry
fault by ``+test=framing,geometry`` ("err_format[0] is 00 right after WIDTH 9").

Then ``make handoff RUN=R44`` and ``make handoff-check`` in the same clone, pulled to
commit 121ca01 (documents only since 0eaa4f2): both exited 0, ``release.txt`` reads
"release 1.4, commit 121ca01", and the read-back gave ``result PASS (0 failures)``
over every level, mode and corner.
