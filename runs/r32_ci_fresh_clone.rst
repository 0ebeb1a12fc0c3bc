R32 CI from a fresh clone at release 1.2
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME and an empty ``build/``, in a fresh
clone at commit eb5c55d, which builds release 1.2 as d396e3a does (the commits between
them change documents, records and report files only). It ran alone on the machine
after R30 and R31 had ended. Every step passed, and the whole script, package
installation included, took 736 seconds (12.3 minutes), inside the 30-minute aim. CI
rebuilt R30's final DEFs byte for byte (sha256 a8c4d0988f90 and 267347f2c56b), and
its layout checks read the same slacks as R30's sign-off.

.. code-block:: text

   synth-tile            4s    pass
   equiv-tile            8s    pass
   signoff-tile          55s   pass    lock, design, bench
   layout-tile           65s   pass    through detailed routing, views and GDS
   equiv-final-tile      12s   pass    routed tile EQUIVALENT to the RTL
   synth-top             5s    pass
   equiv-top             6s    pass
   layout-top            113s  pass
   equiv-final-top       23s   pass    routed top EQUIVALENT to the RTL
   signoff-top           351s  pass    lock, design, bench, mutants, coverage
   xcheck                1s    pass
   model-test            1s    pass    8,135 known-answer cases
   layout-signoff-tile   283s  pass    setup +44.2 ps, hold +8.7 ps
   early-tile            51s   pass
   early-top             101s  pass
   floorplan-check-tile  2s    pass
   floorplan-check-top   6s    pass
   slvt                  8s    pass
   spare-census          6s    pass    both levels
   layout-signoff-top    496s  pass    setup +23.0 ps, hold +8.7 ps
   ci: 20 passed, 0 failed, 0 skipped

CI runs neither the whole sign-off nor the tile's extra benches, flat timing, scan
shift or the abstract check; ``make signoff`` runs them (R30).
