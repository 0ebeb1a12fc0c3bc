R36 release 1.3 sign-off from a clean checkout
==============================================

``make signoff RUN=R36``, then ``make handoff`` and ``make handoff-check``, in a fresh
clone at commit 78afa80 with an empty ``build/``, on 2026-12-22. The clone built release
1.2's layout of both levels from the unchanged sources, both ECO 2 stages on it, the
patched synthesis and every check. The first try at commit 3e1d47e had stopped early,
as a clean checkout had no patched netlist (fixed by commit 78afa80).

- ``make signoff``: exit 0 in 2,494 s. ``SIGNOFF PASS isp_tile-eco2: 30 passed; not
  applicable: macros, antenna, rebuilt, levels`` and ``SIGNOFF PASS isp_top-eco2: 32
  passed; not applicable: antenna, rebuilt``. The lock check passed at both levels.
- ``[frozen]``: 11 of 11 items at the tile and 9 of 9 at the top passed; cells added,
  removed, resized and moved 0 at both levels; nets rerouted 10 (tile) and 7 (top).
- ``[[fault]]``: 2 of 2 at the tile and 1 of 1 at the top caught.
- Sign-off figures, tile: setup +44.2 ps (SS), hold +8.7 ps (FF), 8.69 mW on the
  workload at TT, IR drop 0.23%. Top: setup +22.1 ps (SS, ``m_axis0_tready`` to
  ``u_output_stage0.dropping``), hold +8.7 ps (FF), 238.7 mW, IR drop 1.14%.
- Project scripts, all passing: routed-netlist equivalence of both levels to the
  patched RTL; scan shift (4 tile chains, 16 top chains); four-state reset run; SLVT
  share (tile 11.7%, top 14.7% routed); floorplan check (0 misses at both levels);
  spare census (pass at both levels); abstract check (272 and 951 pin shapes equal to
  release 1.1's); GDS layer compare (tile 11 layers, top 13, all among the plan's
  masks).
- Flat timing (``runs/reports/flat_timing.rst``): setup +11.0 ps at SS, hold +8.8 ps
  at FF, crossbar pairs +48.5 / +44.9 ps, insertion 462.3 ps, skew 97.6 ps (SS) and
  70.0 ps (FF).
- ``make handoff``: exit 0 in 22 s; ``make handoff-check``: ``result PASS (0
  failures)``.

Every figure equals R35's (the working copy's run), and the final DEFs are the same
(sha256 isp_tile be9fd72f4049, isp_top 2b52b422810f).

A fault in the reports was found on reading them: the header of the flat timing
reports (``flat_timing.rst``, ``crossbar_pairs.tsv``, ``crossbar_legs.tsv``) names the
top's final DEF of release 1.2 (267347f2c56b) where the timing ran on the patched top
(2b52b422810f, as ``build/eco2/flat/inputs_isp_top.log`` shows). Commit 559cca1
corrects the header; the committed reports are R36's as generated, with the wrong
hash in the header. The spare census report was written again by ``make handoff``,
which ran without ``RUN``, so its header names no run.

The hand-off SDC files of release 1.2 and 1.3 were compared after the run (``make
handoff RELEASE=1.2`` in the same clone): the tile's mean clock arrivals are equal,
and the top's are equal at SS and TT and 0.1 ps later at FF (280.4 to 280.5 ps).

Not run here: ``signoff run --release`` at either level and CI from a fresh clone at
this commit; see the README's open items.
