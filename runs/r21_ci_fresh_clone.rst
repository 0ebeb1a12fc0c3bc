R21 CI from a fresh clone at release 1.0
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME and an empty ``build/``, in a fresh
clone checked out at commit d1a4281, the commit of R20, alone on the machine after
R20 had ended. Every step passed, and the whole script, package installation
included, took 681 seconds (11.4 minutes), inside the 30-minute aim. CI rebuilt the
final DEFs of R20 byte for byte (sha256 ``18c6ae947f4f...`` and ``4a1a6f287504...``).

.. code-block:: text

   synth-tile            4s    pass
   equiv-tile            8s    pass
   signoff-tile          54s   pass    lock, design, bench
   layout-tile           58s   pass
   equiv-final-tile      11s   pass
   synth-top             5s    pass
   equiv-top             6s    pass
   layout-top            75s   pass
   equiv-final-top       19s   pass
   signoff-top           369s  pass    lock, design, bench, mutants, coverage
   xcheck                1s    pass
   layout-signoff-tile   289s  pass    placement, macros, grid, routing, sdc,
   early-tile            59s   pass    constrained, exceptions, slack
   early-top             98s   pass
   floorplan-check-tile  2s    pass
   floorplan-check-top   6s    pass
   slvt                  8s    pass    placed and routed DEFs of both levels
   layout-signoff-top    491s  pass    same groups as the tile
   ci: 18 passed, 0 failed, 0 skipped

CI runs the design's main bench, with mutants and coverage at the top only, so the
tile's extra benches (the tag bench and the write-with-apply bench) run only in the
tile's sign-off within ``make signoff``. R18 took 1,033 seconds on the same steps; we
did not time each step against it beyond the table above.
