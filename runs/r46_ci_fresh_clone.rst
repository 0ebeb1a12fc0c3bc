R46 CI from a fresh clone at release 1.4
========================================

``bash .ci/run`` with ``CI=true``, an empty HOME, a bare environment (``env -i`` with
the system PATH and the Python of the machine's tools) and an empty ``build/``, in a
fresh clone at commit 121ca01 beside the locked limits, on 2026-12-22, with R44's clone
idle. Every step passed, and the whole script, package installation included, took
736 seconds (12.3 minutes), inside the 30-minute aim. The package step found every
package installed and changed nothing.

.. code-block:: text

   synth-tile            5s    pass
   equiv-tile            8s    pass
   layout-tile           66s   pass
   synth-top             4s    pass
   equiv-top             4s    pass
   signoff-tile          92s   pass
   layout-top            91s   pass
   equiv-final-tile      11s   pass
   equiv-final-top       25s   pass
   layout-signoff-tile   248s  pass
   early-tile            88s   pass
   signoff-top           511s  pass
   xcheck                0s    pass
   model-test            0s    pass
   early-top             91s   pass
   floorplan-check-tile  3s    pass
   floorplan-check-top   5s    pass
   slvt                  9s    pass
   spare-census          7s    pass
   layout-signoff-top    519s  pass
   ci: 20 passed, 0 failed, 0 skipped

CI built both levels from the sources to the same final DEFs as R44, byte for byte
(sha256 isp_tile fb4407d197ef, isp_top c156e066c3f2), proved both routed netlists
equal to the RTL, and ran the lock check at both levels. Release 1.3's CI (R39) took
16.1 minutes with ECO 2's stages; release 1.4 has none. CI does not run the whole
sign-off, the tile's extra benches, flat timing or the power check; those run in
``make signoff``.
