R64 CI from a fresh clone at release 1.6
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME, a bare environment (``env -i`` with
the system PATH and the Python of the machine's tools) and an empty ``build/``, in a
fresh clone at commit 234eac5 beside the locked limits, on 2026-12-23 from 10:46, with
R62's top release bars and the hand-off running in R61's clone beside it. Every step
passed, and the whole script, package installation included, took 1,130 seconds
(18.8 minutes), inside the 30-minute aim. The scan-shift proof joined the bench lane
as its own step (``formal``). Both final DEFs equal R61's (sha256 isp_tile
b544fca131ff, isp_top 1201a4871861).

.. code-block:: text

   synth-tile            20s   pass
   equiv-tile            13s   pass
   signoff-tile          120s  pass
   layout-tile           198s  pass
   synth-top             7s    pass
   equiv-top             12s   pass
   layout-top            312s  pass
   equiv-final-tile      15s   pass
   equiv-final-top       23s   pass
   layout-signoff-tile   193s  pass
   early-tile            73s   pass
   early-top             124s  pass
   floorplan-check-tile  3s    pass
   floorplan-check-top   7s    pass
   slvt                  9s    pass
   spare-census          8s    pass
   power-sources-check   9s    pass
   signoff-top           911s  pass
   xcheck                2s    pass
   gate-checks           29s   pass
   formal                2s    pass
   model-test            1s    pass
   layout-signoff-top    526s  pass
   ci: 23 passed, 0 failed, 0 skipped

The top's mutant campaign (``signoff-top``, 911 s) is the longest step and sets the
length of its lane. CI runs neither the tile's extra benches nor the fault check,
which run in the sign-off within ``make signoff`` (R61).
