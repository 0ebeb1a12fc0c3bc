R28 release 1.1 rebuilt from its commit
=======================================

``make release-1.1``, which builds release 1.1's commit (75e8204) in its own folder,
``build/release-1.1/src``, on an empty build folder, and runs that commit's own
``make signoff``, ``make handoff`` and ``make handoff-check`` there. It ran twice, and
the second run passed.

First run, from a copy of the files
-----------------------------------

The target first unpacked the commit with ``git archive``. The layouts, the ECO and
both sign-off runs went through:

.. code-block:: text

   SIGNOFF PASS isp_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top-eco1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Of the project's own scripts, equivalence, scan shift (4 and 16 chains), the
four-state reset run, SLVT share and floorplan passed, and flat timing failed. The
flat report, the hand-off SDC and the hand-off's ``release.txt`` name the commit with
``git rev-parse``, which has no repository in a bare copy of the files, so
``make signoff`` failed (exit 2, 2,932 s) and ``make handoff`` and
``make handoff-check`` stopped at once. The target now checks the commit out as a
git worktree (commit 3c90c94).

The lock check was not applicable in either level's run, because the release folder
has no locked limits beside it to compare with. The locked limits of release 1.1 are
those of the present tree, which the lock check of every run here compares.

Second run, from a worktree
---------------------------

``make release-1.1`` at commit 3c90c94 checked 75e8204 out as a git worktree and
passed every goal, alone on the machine but for this project's own layout and
sign-off runs in the main build:

.. code-block:: text

   signoff 0 3371 s
   handoff 0 53 s
   handoff-check 0 59 s
   SIGNOFF PASS isp_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top-eco1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The run rebuilt release 1.0's final DEFs, which the ECO's start check found equal to
their checksums, and release 1.1's: the ECO tile's final DEF has sha256 449877e57549
and the top's 4a1a6f287504, both as in R24. Every figure therefore repeats R24's:

==========================================  =====================
figure                                      R28, as in R24
==========================================  =====================
tile setup / hold at sign-off               +13.4 / +7.5 ps
top setup / hold at sign-off                +18.9 / +8.9 ps
tile and block power, workload              8.35 and 233.7 mW
block flat setup at SS / hold at FF         +2.3 / +7.9 ps
==========================================  =====================

Both routed netlists proved EQUIVALENT to the patched RTL, every scan chain shifted
(4 and 16), the four-state reset run and the floorplan check passed, and the
hand-off's read-back passed at every level, mode and corner. ``release.txt`` names
release 1.1 and commit 75e8204. Both hand-off abstracts give the pin lists that
``runs/reports/release-1.1/`` holds, which were first written from R24's hand-off.

The top's frozen check, tried again
-----------------------------------

Release 1.1's pending list had one row for the sign-off command (eco1-top-frozen):
with release 1.0's final top DEF as the ``[frozen]`` start of ``isp_top-eco1``, it
stops with "frozen.start is the final layout itself", because release 1.1's top
layout is that DEF byte for byte. In the first run's folder, a copy of
``isp_top-eco1.toml`` with that ``[frozen]`` table, run ``--only frozen``, gave the
same:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

The row stays release 1.1's. Release 1.2 has no ECO configuration, so its pending
list no longer carries it.
