R38 release 1.3: clean sign-off and release bars
================================================

In a fresh clone at commit f350e67 with an empty ``build/``, on 2026-12-22: ``make
signoff RUN=R38``, then ``make handoff RUN=R38`` and ``make handoff-check``, then
``signoff run --release`` on ``signoff/isp_tile-eco2.toml`` and on
``signoff/isp_top-eco2.toml``, each with its own ``--out`` under
``build/signoff-release``. Commit f350e67 builds release 1.3 as 78afa80 (R36) does;
the commits between them correct the flat timing reports' header (559cca1) and
change documents and records. The tile's release run began while ``make signoff``
was at its own checks, and the top's beside the tile's; no top-level sign-off ran
beside another.

- ``make signoff``: exit 0 in 2,769 s. The clone built release 1.2's layout of both
  levels from the unchanged sources, checked their final DEFs against release 1.2's
  checksums, ran both ECO 2 stages on them and every check.

  .. code-block:: text

     SIGNOFF PASS isp_tile-eco2: 30 passed; not applicable: macros, antenna, rebuilt, levels
     SIGNOFF PASS isp_top-eco2: 32 passed; not applicable: antenna, rebuilt

- ``[frozen]``: 11 of 11 items at the tile and 9 of 9 at the top passed; cells added,
  removed, resized and moved 0 at both levels; nets rerouted 10 (tile) and 7 (top).
  ``[[fault]]``: 2 of 2 at the tile and 1 of 1 at the top caught. The final DEFs are
  R36's (sha256 isp_tile be9fd72f4049, isp_top 2b52b422810f).
- Sign-off figures, equal to R36's: tile setup +44.2 ps (SS), hold +8.7 ps (FF),
  8.69 mW, IR drop 0.23%; top setup +22.1 ps (SS), hold +8.7 ps (FF), 238.7 mW, IR
  drop 1.14%.
- Project scripts, all passing: routed-netlist equivalence of both levels to the
  patched RTL; scan shift (4 tile chains, 16 top chains); the four-state reset run;
  SLVT share (tile 11.7%, top 14.7% routed); floorplan check (0 misses at both
  levels); spare census (pass at both levels); abstract check (272 and 951 pin shapes
  equal to release 1.1's); GDS layer compare (tile 11 layers, top 13, all among the
  plan's masks).
- Flat timing: setup +11.0 ps at SS, hold +8.8 ps at FF, crossbar pairs +48.5 /
  +44.9 ps, as R36. The reports' header now names the patched top's DEF
  (2b52b422810f); the committed ``runs/reports`` files are R38's (commit af5b7be).
- ``make handoff``: exit 0 in 31 s; ``make handoff-check``: ``result PASS (0
  failures)``; ``release.txt`` reads ``release 1.3, commit f350e67``.

Release bars
------------

The release bars count only the design's own bench for coverage and mutants, and
nothing may be open. Both runs report ``release true`` with no check left out. The
tile took 943 s and the top 1,704 s.

.. code-block:: text

   SIGNOFF PASS isp_tile-eco2: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS isp_top-eco2: 32 passed; not applicable: antenna, rebuilt

- Tile, main bench alone: mutants 29 of 30 (96.7%, bar 85%) and control 19 of 20
  (95%, bar 70%); one further mutant proved equivalent and one set aside by rule. The
  survivors are the two that releases 1.0 to 1.2 left to the main bench: the
  clock-gate inversion (24), which the tile's write-with-apply bench catches, and a
  lost reset of ``mac.stream`` (100), which the tile's tag bench catches. Coverage
  100% of 360 lines and 131 branches. Both faults caught by the
  ``alu,step,reserved`` run.
- Top: mutants 29 of 30 (96.7%) and control 20 of 20; the survivor is the clock-gate
  inversion (15), which no top-level bench can show (design review, case 16).
  Coverage 100% of 941 lines and 340 branches. The odd-geometry fault caught by the
  ``framing,geometry`` run.
- DRC ran on 36 of the tile's 90 windows and 392 of the top's 1,960, as in sign-off.

Not run here: CI from a fresh clone (R39).
