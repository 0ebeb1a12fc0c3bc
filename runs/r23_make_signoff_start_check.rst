R23 make signoff from a clean checkout: stopped at the ECO's start check
========================================================================

The first ``make signoff`` of release 1.1 ran from a fresh clone at commit 3f09482,
with ``build/`` empty. It rebuilt both levels of release 1.0 in 171 s, and their final
DEFs were release 1.0's byte for byte (sha256 18c6ae947f4f and 4a1a6f287504). It then
stopped at the first step of ECO 1:

.. code-block:: text

   sha256sum --check --strict eco/eco1/start.sha256 >build/eco1/start_check.txt 2>&1 ...
   bash: line 1: build/eco1/start_check.txt: No such file or directory
   make: *** [flow/eco1.mk:90: eco1-start-check] Error 1

The check writes its record into ``build/eco1``, which nothing had made yet in an
empty build. In the working copy where the ECO was developed the folder existed from
earlier steps, so the fault did not show there. Commit 75e8204 makes the folder first.
No sign-off ran in R23; R24 repeated the run from a fresh clone at 75e8204.
