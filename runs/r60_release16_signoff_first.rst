R60 release 1.6 sign-off, first pass: flat timing under zero
============================================================

``make signoff RUN=R60 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0fecfd9
(``/work/r60``, its ``build/`` a link to an empty folder) beside the locked limits, on
2026-12-23 from 08:15 to 09:15 (60 minutes, 8 threads a layout step). A first start at
commit 957022f was stopped after a minute, before its first layout stage, to take in
the ``release-1.5`` target; it is not counted. The pass built both levels from
synthesis, signed off the tile and then the top, and ran every project script, and
``make`` exited 0:

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   every derived margin is within the flow's

Both final DEFs equal those of the working build that preceded the pass in the
``w2`` worktree (sha256 isp_tile b544fca131ff, isp_top 1201a4871861), whose top was
signed off in full before it (29 checks passed; ``levels`` failed there for want of
the tile's run in the same folder, and ``record`` on release 1.5's figures).

It is not counted as release 1.6's pass. Its flat timing read -3.3 ps of setup at SS
(TNS -14.6 ps over 7 endpoints) on ``m_axis1_tready`` to ``u_output_stage1.count[0]``,
where sign-off reads the same path at +5.5 ps. No check judged the flat figures, so
``make`` passed. Flat timing had taken the top's port budgets from its own mean clock
arrival, over every flop of the block, tiles' included, where the top's constraints
and sign-off take it over the top's registers with the tiles as macros, 462.4 ps at
SS. The difference moved the port paths by 8.8 ps. Every path between registers
read at least +3.6 ps in flat timing.

The fix (commit 357436e) reads the hand-off's constraints in flat timing, which carry
the top's own mean arrival for each corner, and makes ``make flat-timing`` fail where
any run's worst setup or hold is under zero. On R60's layouts it then reads +3.6 ps of
setup (inside a tile) and +9.3 ps at the top at SS, and +7.5 ps of hold at FF, and
``scripts/flat_check.py`` fails on R60's own runs (``FLAT FAIL: func SS setup -3.3
ps``) and on a missing summary. The whole ``make signoff`` then ran again from a
fresh clone (run R61).

Figures of R60 by sign-off, which R61 repeats where its layouts are the same: tile
setup +3.7 ps and hold +7.5 ps, top +5.5 and +10.3 ps, tile power 6.473 mW, block
146.50 mW, drop 0.15% in the tile and 0.90% at the top.
