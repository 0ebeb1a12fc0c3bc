R39 CI from a fresh clone at release 1.3
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME, a bare environment (``env -i`` with
the system PATH and the Python of the machine's tools) and an empty ``build/``, in a
fresh clone at commit af5b7be, which builds release 1.3 as f350e67 does (the commit
between them replaces report files). It ran alone on the machine after R38's runs had
ended, on 2026-12-22. Every step passed, and the whole script, package installation
included, took 968 seconds (16.1 minutes), inside the 30-minute aim; release 1.2's CI
(R32) took 12.3 minutes, and the steps added since are ECO 2's stages, the
equivalence of both patched routed netlists and the GDS layer compare.

CI built release 1.2's layout of both levels from the unchanged sources, byte for byte
(final DEF sha256 isp_tile a8c4d0988f90, isp_top 267347f2c56b, R30's), ran both ECO 2
stages on it with the same results as R38 (isp_tile be9fd72f4049, isp_top
2b52b422810f), and proved both patched routed netlists equal to the patched RTL. Its
layout checks read R38's slacks, with ``[frozen]`` passing at both levels.

.. code-block:: text

   release-sources       1s    pass
   synth-tile            5s    pass
   equiv-tile            8s    pass
   layout-tile           69s   pass
   synth-top             3s    pass
   equiv-top             5s    pass
   signoff-tile          100s  pass    lock, design, bench
   layout-top            116s  pass
   eco2                  63s   pass    both levels' ECO 2 stages on release 1.2's layouts
   equiv-final-tile      73s   pass    patched routed tile equal to the patched RTL
   equiv-final-top       22s   pass    patched routed top equal to the patched RTL
   signoff-top           559s  pass    lock, design, bench, mutants, coverage
   xcheck                1s    pass
   model-test            0s    pass
   layout-signoff-tile   333s  pass    setup +44.2 ps, hold +8.7 ps; frozen 11 of 11
   early-tile            59s   pass
   early-top             96s   pass
   floorplan-check-tile  3s    pass
   floorplan-check-top   5s    pass
   slvt                  9s    pass
   spare-census          6s    pass    both levels
   layout-signoff-top    585s  pass    setup +22.1 ps, hold +8.7 ps; frozen 9 of 9
   gds-compare           89s   pass    tile 11 layers, top 13, all among the plan's masks
   ci: 23 passed, 0 failed, 0 skipped

The step times overlap, as CI runs the bench sign-off steps beside the layout steps.
CI runs neither the whole sign-off nor the release bars, the tile's extra benches,
flat timing, scan shift or the abstract check; ``make signoff`` and ``signoff run
--release`` ran them (R38).

The package step of ``.ci/run`` upgraded the machine's ``python3`` package and removed
``python3-distutils``, as apt resolved it; no later step needed the removed package.
