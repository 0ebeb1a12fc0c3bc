R48 release 1.4 rebuilt from its commit
=======================================

``make release-1.4`` on 2026-12-22, from the Makefile of commit 99cc9b0: a git worktree
of commit 121ca01 in ``build/release-1.4/src``, running that commit's ``make signoff``,
``make handoff`` and ``make handoff-check`` on an empty build folder, beside the
first layouts of release 1.5. ``verdicts.txt``:

.. code-block:: text

   signoff 0 2768 s
   handoff 0 27 s
   handoff-check 0 52 s
   SIGNOFF PASS isp_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check is not applicable there, as no locked limits stand beside the worktree.

The final DEFs equal R44's byte for byte:

========  ================  ================
level     R44 sha256        R48 sha256
========  ================  ================
isp_tile  fb4407d197ef      fb4407d197ef
isp_top   c156e066c3f2      c156e066c3f2
========  ================  ================

Release 1.5's workload estimates are compared with this run's layouts, read by
``make power-estimate`` in the worktree: the tile's clock stage at 7.846 mW (as R42's
t7), and the top's clock stage at 222.252 mW with the tile at 7.564 mW. R47 compared
this run's final readings with its sign-off and flat timing.
