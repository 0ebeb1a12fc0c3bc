R68 CI from a fresh clone at release 1.7
========================================

``bash .ci/run`` with an empty HOME, a bare environment (``env -i`` with the PATH of
the shell and the Python of the machine's tools; ``CI`` was not set, and no script
reads it) and an empty ``build/``, in a fresh clone at commit 73c11fe beside the
locked limits, on 2026-12-24 from 00:30, with the hand-off of R67 running in R66's
clone beside it for its first two minutes. Every step passed, and the whole script,
package installation included, took 1,016 seconds (16.9 minutes), inside the
30-minute aim. Both final DEFs equal R66's (sha256 isp_tile b544fca131ff, isp_top
aa9b9bdf3a04). The top's mutants in CI are 28 of 30, with the same two survivors as
R66.

.. code-block:: text

   synth-tile            17s   pass
   equiv-tile            9s    pass
   signoff-tile          83s   pass
   layout-tile           124s  pass
   synth-top             6s    pass
   equiv-top             6s    pass
   layout-top            168s  pass
   equiv-final-tile      14s   pass
   equiv-final-top       27s   pass
   layout-signoff-tile   322s  pass
   early-tile            70s   pass
   signoff-top           738s  pass
   xcheck                1s    pass
   gate-checks           24s   pass
   formal                1s    pass
   model-test            1s    pass
   early-top             148s  pass
   floorplan-check-tile  4s    pass
   floorplan-check-top   8s    pass
   slvt                  10s   pass
   spare-census          7s    pass
   power-sources-check   10s   pass
   layout-signoff-top    641s  pass
   ci: 23 passed, 0 failed, 0 skipped
