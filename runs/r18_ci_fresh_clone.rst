R18 CI from a fresh clone at the signed-off commit
==================================================

``bash .ci/run`` with ``CI=true``, an empty HOME and an empty ``build/``, in a fresh
clone at commit 886098c, the commit of R17, alone on the machine. Every step passed,
and the whole script, package installation included, took 1,033 seconds (17.2
minutes), inside the 30-minute aim.

.. code-block:: text

   synth-tile            5s    pass
   equiv-tile            9s    pass
   signoff-tile          72s   pass    lock, design, bench
   layout-tile           68s   pass
   equiv-final-tile      15s   pass
   synth-top             6s    pass
   equiv-top             8s    pass
   layout-top            105s  pass
   equiv-final-top       30s   pass
   signoff-top           474s  pass    lock, design, bench, mutants, coverage
   xcheck                1s    pass
   layout-signoff-tile   430s  pass    placement, macros, grid, routing, sdc,
   early-tile            80s   pass    constrained, exceptions, slack
   early-top             162s  pass
   floorplan-check-tile  4s    pass
   floorplan-check-top   9s    pass
   slvt                  13s   pass    placed and routed DEFs of both levels
   layout-signoff-top    783s  pass    same groups as the tile
   ci: 18 passed, 0 failed, 0 skipped

The step times overlap, as in R16. The critical path is again the build lane (246
seconds) followed by the top's layout checks (783 seconds). The first CI run at this
commit's parent ran beside R17 and was stopped when the machine ran out of memory
(see R17).
