R26 CI from a fresh clone at release 1.1
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME and an empty ``build/``, in a fresh
clone at commit 2c8bda1, which builds release 1.1 as 75e8204 does (the commits between
them change documents and release 1.0's report folder only). It ran alone on the
machine after R25 had ended. Every step passed, and the whole script, package
installation included, took 840 seconds (14.0 minutes), inside the 30-minute aim. CI
rebuilt release 1.0's final DEFs and R24's ECO tile DEF byte for byte (sha256
``18c6ae947f4f...``, ``4a1a6f287504...`` and ``449877e57549...``).

.. code-block:: text

   release-sources       1s    pass    patches applied to a copy
   synth-tile            5s    pass
   equiv-tile            9s    pass
   signoff-tile          69s   pass    lock, design, bench (isp_tile-eco1)
   layout-tile           66s   pass
   eco1-synth            6s    pass
   eco1-tile             42s   pass    ECO stage through detailed routing, views, LEF check
   equiv-final-tile      15s   pass    ECO netlist against the patched RTL
   synth-top             5s    pass
   equiv-top             6s    pass
   layout-top            91s   pass
   eco1-start-check      1s    pass
   equiv-final-top       28s   pass
   signoff-top           382s  pass    lock, design, bench, mutants, coverage (isp_top-eco1)
   xcheck                2s    pass
   model-test            0s    pass    8135 known-answer cases
   layout-signoff-tile   298s  pass    placement, macros, grid, routing, sdc,
                                       constrained, exceptions, slack, frozen
   early-tile            68s   pass
   early-top             103s  pass
   floorplan-check-tile  2s    pass
   floorplan-check-top   6s    pass
   slvt                  10s   pass
   layout-signoff-top    562s  pass    same groups as the tile
   ci: 23 passed, 0 failed, 0 skipped

CI took 159 seconds more than R21 (681 s) for five more steps, most of it in the
top's layout checks, which now time the top with the ECO tile's views. The tile's
layout groups gave setup +13.4 ps and hold +7.5 ps, and the top's +18.9 ps and
+8.9 ps, as in R24. CI runs the main bench only, so the tile's extra benches run in
``make signoff``.
