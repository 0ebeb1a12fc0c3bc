R16 CI from a fresh clone, lanes side by side
=============================================

``bash .ci/run`` with ``CI=true``, an empty HOME and an empty ``build/``, in a fresh
clone at commit 75332a4, on an otherwise idle machine of 15 cores. CI now runs three
lanes with ``make -j 3``: the bench lane beside the build lane, and the top's layout
checks beside the other checks of the built layouts. Every step passed, and the whole
script, package installation included, took 989 seconds (16.5 minutes), inside the
30-minute aim (R10: 72 minutes, one lane, on a loaded machine).

.. code-block:: text

   synth-tile            8s    pass
   equiv-tile            10s   pass
   signoff-tile          67s   pass    lock, design, bench
   layout-tile           66s   pass
   equiv-final-tile      16s   pass
   synth-top             5s    pass
   equiv-top             7s    pass
   layout-top            93s   pass
   equiv-final-top       25s   pass
   signoff-top           444s  pass    lock, design, bench, mutants, coverage
   xcheck                2s    pass
   layout-signoff-tile   427s  pass    placement, macros, grid, routing, sdc,
   early-tile            94s   pass    constrained, exceptions, slack
   early-top             164s  pass
   floorplan-check-tile  4s    pass
   floorplan-check-top   8s    pass
   slvt                  3s    pass
   layout-signoff-top    753s  pass    same groups as the tile
   ci: 18 passed, 0 failed, 0 skipped

The step times are wall-clock times of steps that ran side by side, so they overlap
and do not add up to the total. The layouts rebuilt from the committed files gave the
figures of R12 again: the top's setup slack +14.94 ps at SS and hold slack +9.68 ps at
FF, 8,019.4 um2 of cells on a 555.6 x 348.6 um outline, 0 router violations. The
routed, scan-stitched netlist of each level was proved equal to the RTL
(``equiv-final-tile``, ``equiv-final-top``).

The critical path is the build lane (230 seconds) followed by the top's layout checks
(753 seconds); the bench lane (513 seconds) and the other checks (700 seconds) end
before it. The same clone's ``build/`` then served the whole sign-off runs of R15.
