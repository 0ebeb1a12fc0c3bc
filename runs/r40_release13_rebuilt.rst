R40 release 1.3 rebuilt from its commit
=======================================

``make release-1.3`` at commit 1779f19's Makefile on 2026-12-22: a git worktree of
commit f350e67 in ``build/release-1.3/src``, running that commit's ``make signoff``,
``make handoff`` and ``make handoff-check`` on an empty build folder. It ran alone on
the machine apart from short analysis sessions. ``verdicts.txt``:

.. code-block:: text

   signoff 0 3245 s
   handoff 0 28 s
   handoff-check 0 48 s
   SIGNOFF PASS isp_tile-eco2: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top-eco2: 31 passed; not applicable: lock, antenna, rebuilt

The lock check is not applicable there, as no locked limits stand beside the
worktree. Every other check of R38 ran and passed, the faults and ``[frozen]``
included.

The final DEFs equal R38's byte for byte:

========  ================  ================
level     R38 sha256        R40 sha256
========  ================  ================
isp_tile  be9fd72f4049      be9fd72f4049
isp_top   2b52b422810f      2b52b422810f
========  ================  ================

The sign-off figures are R38's: tile setup +44.2 ps, hold +8.7 ps, 8.685 mW; top
setup +22.1 ps, hold +8.7 ps, 238.662 mW with ``macro_power_mw`` 218.759 (sixteen
SRAMs at 114.534 and twelve tiles at 104.225). The plan's section "Power" and
``runs/reports/release-1.3/power_*.txt`` and ``clock_gates.txt`` are made from this
run's per-instance power.
