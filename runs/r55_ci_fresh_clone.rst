R55 CI from a fresh clone at release 1.5
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME, a bare environment (``env -i`` with
the system PATH and the Python of the machine's tools) and an empty ``build/``, in a
fresh clone at commit 0470b91 beside the locked limits, on 2026-12-23 from 06:18, with
R54's hand-off and its read-back running in R53's clone for their first two minutes.
Every step passed, and the whole script, package installation included, took 936
seconds (15.6 minutes), inside the 30-minute aim. The package step reinstalled
``python3`` at the same version and removed ``python3-distutils``, which no step uses;
every step after it passed.

.. code-block:: text

   synth-tile            6s    pass
   equiv-tile            9s    pass
   layout-tile           99s   pass
   signoff-tile          115s  pass
   synth-top             6s    pass
   equiv-top             6s    pass
   layout-top            107s  pass
   equiv-final-tile      10s   pass
   equiv-final-top       15s   pass
   layout-signoff-tile   264s  pass
   early-tile            91s   pass
   early-top             105s  pass
   floorplan-check-tile  2s    pass
   floorplan-check-top   5s    pass
   slvt                  12s   pass
   spare-census          9s    pass
   power-sources-check   9s    pass
   layout-signoff-top    589s  pass
   signoff-top           800s  pass
   xcheck                1s    pass
   gate-checks           15s   pass
   model-test            0s    pass
   ci: 22 passed, 0 failed, 0 skipped

CI built both levels from the sources to the same final DEFs as R52 and R53, byte for
byte (sha256 isp_tile 07016269b4e4, isp_top 6c3240d82adf), proved both routed netlists
equal to the RTL, ran the bench with the gate assertions (12 of 12 runs) and the new
power sources check, and ran the lock check at both levels (``PASS lock``). Release
1.4's CI (R46) took 12.3 minutes; release 1.5's adds the gate assertions and the power
sources check, and the top's mutant campaign ran longer. CI does not run the whole
sign-off, the tile's extra benches, the fault check, flat timing or the power check;
those run in ``make signoff``.
