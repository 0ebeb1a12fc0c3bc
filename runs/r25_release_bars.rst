R25 release sign-off of release 1.1
===================================

``signoff run --release`` on ``signoff/isp_tile-eco1.toml`` and then on
``signoff/isp_top-eco1.toml``, in R24's clone at commit 75e8204 after ``make signoff``
had ended, each with its own ``--out`` under ``build/signoff-release``. The release
bars count only the design's own bench for coverage and mutants, and nothing may be
open. The tile took 657 seconds and the top 1,243 seconds.

.. code-block:: text

   SIGNOFF PASS isp_tile-eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top-eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's frozen check and ECO goals passed here too. With the main bench alone the
tile catches 29 of 30 mutants and 19 of 20 in control logic, over the bars (85% and
70%), and misses the same two as release 1.0: the clock-gate inversion (24), which the
tile's write-with-apply bench catches, and a lost reset of ``mac.stream`` (100), which
the tile's tag bench catches. The top catches 29 of 30, and its one survivor is again
the clock-gate inversion (15), which no top-level bench can show (design review, case
16). Neither draw put a mutant into the step's line of the ALU; the ``step`` test was
seen to catch nine hand-made mutants of that line in copies outside the repository.

The top's pending item eco1-top-frozen is one of the project's own keys, so it opens
no sign-off check: the top has no ``[frozen]`` table, and its layout is held to
release 1.0's by the start check of R24.
