R31 release sign-off of release 1.2
===================================

``signoff run --release`` on ``signoff/isp_tile.toml`` and on ``signoff/isp_top.toml``,
in R30's clone at commit d396e3a after ``make signoff`` had ended, each with its own
``--out`` under ``build/signoff-release``. The release bars count only the design's
own bench for coverage and mutants, and nothing may be open.

The tile's first run stopped at once, with ``SIGNOFF ERROR: ... holds files that
signoff did not write; give another --out``: a script of R30's first try, stopped
too late, had begun a run into that folder of the new clone. The folder was emptied
and the tile ran again, beside the top's run. The tile took 1,106 seconds and the top
1,603.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the main bench alone the tile catches 29 of 30 mutants and 19 of 20 in control
logic, over the bars (85% and 70%), and misses the same two as releases 1.0 and 1.1:
the clock-gate inversion (24), which the tile's write-with-apply bench catches, and a
lost reset of ``mac.stream`` (100), which the tile's tag bench catches. The top
catches 29 of 30, and its one survivor is again the clock-gate inversion (15), which
no top-level bench can show (design review, case 16). Neither draw put a mutant into
the step's line of the ALU, now in the RTL; one top mutant in the ALU's compare
(``value < second``) was caught by the ``alu,step`` run.
