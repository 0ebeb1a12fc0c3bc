R37 release 1.0 rebuilt from its commit
=======================================

``make release-1.0`` in the working tree at commit 78afa80 (with uncommitted document
changes), on 2026-12-22: a git worktree of commit d1a4281 in
``build/release-1.0/src``, running that commit's ``make signoff``, ``make handoff``
and ``make handoff-check`` on an empty build folder.

The first try ran beside R36 and failed: the top's sign-off was killed by the kernel's
out-of-memory killer (a sign-off process at 11 GB, with R36's runs beside it on a
47 GB machine), so ``signoff`` exited 2; handoff and handoff-check passed. The second
try ran with only R36's last steps beside it and passed, in 1,779 s (verdicts.txt):

.. code-block:: text

   signoff 0 1716 s
   handoff 0 20 s
   handoff-check 0 40 s
   SIGNOFF PASS isp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable there, as no locked limits stand beside the
worktree; the limits are those of that commit's tree.

The first try's verdicts were ``signoff 2 1404 s``, ``handoff 0 25 s`` and
``handoff-check 0 39 s``, with ``SIGNOFF PASS isp_tile`` and the top's run killed.

Sign-off figures of the rebuild: tile setup +13.3 ps, hold +7.5 ps; top setup +19.0 ps,
hold +8.9 ps (each level's ``report.json``).
