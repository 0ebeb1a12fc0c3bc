R63 release 1.5 rebuilt from its commit
=======================================

``make release-1.5`` checked commit 0470b91 out as a git worktree in
``build/release-1.5/src`` and ran that commit's own ``make signoff``, ``make
handoff`` and ``make handoff-check`` there on an empty build, on 2026-12-23 from 11:03
to 12:00, beside R62's release bars for its first 30 minutes. Every goal passed:

.. code-block:: text

   signoff 0 3327 s
   handoff 0 24 s
   handoff-check 0 45 s
   SIGNOFF PASS isp_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Both final DEFs equal R53's (sha256 isp_tile 07016269b4e4, isp_top 6c3240d82adf), and
the hand-off's ``release.txt`` reads "release 1.5, commit 0470b91". The lock check is
not applicable there, as no locked limits stand beside the worktree.

A first run from 09:22 built the same DEFs and passed its hand-off and read-back, but
the machine's memory limit stopped its top sign-off, which ran beside R61's
(``Out of memory: Killed process ... (python3)``), so its ``make signoff`` failed on
the top, the power breakdown and the endpoint comparison. It is not counted, and the
whole target ran again, with no top sign-off beside it.
