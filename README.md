# Lyskamm-ISP

Lyskamm-ISP is the dual-stream image stream processor of a camera SoC, hardened as one
ASAP7 macro at 1.5 GHz (667 ps). Two raw Bayer streams enter on the west edge as
AXI4-Stream, run through a chain of stage-element tiles that the in-band configuration
maps onto a central 16 x 16 crossbar, and leave on the east edge as 48-bit RGB. Each
stream moves one pixel every two cycles, 750 Mpixel/s. The block has two levels:
`isp_tile`, a hardened partition placed twelve times (window, nine-lane
multiply-accumulate, pixel ALU, 33-knot lookup, two contexts), and `isp_top`, which
holds the tiles, the crossbar, two line-buffer channels with sixteen 256x128 SRAMs,
the stream stages and the configuration decoder.

<img src="doc/images/isp_top_routed.png" width="420" alt="Routed isp_top: twelve tiles in two rows around the spine">

The routed top of release 1.2 (run R30, commit d396e3a), 555.6 x 348.6 um, wires on M5
to M7: tiles north and south, the spine with the SRAM pairs west and east of the
crossbar.

## Release 1.2

Release 1.2 is commit d396e3a. It is a new layout of both levels, with spare cells in
the base layers of both, so that a fix found late can be made in metal alone. Its
function is release 1.1's, and its pins are release 1.1's: both abstracts have the
same size and pin shapes in the same order (`make abstract-check`).

- ECO 1 (ALU operation 7 is the step) is now in `rtl/`, `model/` and `tb/`, and the
  step test runs with the main bench. `make eco1-fold-check` shows the sources equal
  to release 1.1's with ECO 1's patches applied (see "RTL freeze" below).
- Each tile has 24 islands of 14 spare cells (inverters, a buffer, NAND2, NOR2, AOI22,
  OAI22, AO22, XOR2 and two scan flops) with two tie cells, on a 4 x 6 grid; the top
  has 36 islands over its spine. Every functional cell lies within 16.2 um of an
  island in the tile and 51.1 um at the top (plan: 20 and 65 um). The plan's section
  "Spare cells" derives the grid, the mix and what fixes they serve, and the design
  review's cases 17 to 30 are the findings of its review before layout.
- The placement stage makes the islands after global placement and scan stitching,
  by a query of free sites, and `make spare-census` counts them in the final layouts
  against the plan ([runs/reports/spare_census.txt](runs/reports/spare_census.txt)).
- The tile now repairs setup 30 ps past zero and the top 10 ps, which took the
  block's flat setup from -3.5 ps on the first layout to +11.1 ps
  ([runs/r29_spares_closure.rst](runs/r29_spares_closure.rst)).

<img src="doc/images/isp_tile_spares.png" width="240" alt="Final isp_tile with its 24 spare islands highlighted">

The final tile of run R30 with its spare islands highlighted.

From a clean checkout at that commit, run R30 gave `make signoff` with SIGNOFF PASS
for `isp_tile` and then `isp_top` and every script of the project's own passing,
then `make handoff` with its read-back. `signoff run --release` passed at both levels
(R31), and CI passed from a fresh clone (R32). The runs are in
[runs/](runs/README.rst).

The hand-off (`make handoff`, in `build/handoff/`) holds, for each level, the GDS,
the routed scan-stitched netlist, its SPEF (one extraction set serves the slow and the
fast RC), the LEF abstract, Liberty at SS, TT and FF, and self-contained SDC files for
`func` and `shift` with the mean clock arrival written in per corner; beside them the
crossbar pair report, the per-tile insertion report, the spare census and a note
([doc/handoff.rst](doc/handoff.rst)) with each level's spare inventory. The
integration notes ([doc/integration.rst](doc/integration.rst)) say what the SoC must
redo and which figures moved.

## Earlier releases

Each earlier release is built from its own commit by one command, which checks the
commit out as a git worktree in `build/release-NAME/src` and runs that commit's own
`make signoff`, `make handoff` and `make handoff-check` there, with the verdicts in
`build/release-NAME/verdicts.txt`:

| release | commit | signed off by | command |
|---|---|---|---|
| 1.1 | 75e8204 | R24, release bars R25; rebuilt by R28 | `make release-1.1` |
| 1.0 | d1a4281 | R20, again R27 | `make release-1.0` |

Release 1.1 is release 1.0 with ECO 1, a scripted functional ECO of 122 cells on
release 1.0's routed tile ([eco/eco1](eco/eco1/README.rst)); its top layout is release
1.0's. Release 1.0 is the first signed-off layout of both levels. `make release-1.1`
ran once (R28, every goal passed, both final DEFs as R24's); `make release-1.0` has
not been run, and release 1.0 was last signed off by R27 from release 1.1's commit.

## Targets and results

Every figure is from run R30 at commit d396e3a (release 1.2) unless another run is
named; release 1.1's figure (R24) is given in brackets where it differs. Timing is
sign-off's at each level, where the top reads the tile's timing views, and the
project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars passed (R31) | R30 (d396e3a) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed (R31) | R30 (d396e3a) |
| pins against release 1.1 | equal, so the SoC sees no change | both abstracts: same size and pin shapes in the same order (272 tile, 951 top) | R30 (d396e3a) |
| spare islands | a regular grid, every functional cell within reach | tile 24 of 24, reach 16.2 um (plan 20); top 36 of 36, reach 51.1 um (plan 65) | R30 (d396e3a) |
| spare cells | about 1 to 2% of synthesized cells | tile 336 (1.26% of 26,738), top 504 (1.83% of 27,576), with 48 and 72 tie cells; all free, all LVT | R30 (d396e3a) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0; flat aim >= +9.1 ps (release 1.0) | tile +44.2 ps [+13.4], top +23.0 ps [+18.9] (sign-off); block +11.1 ps [+2.3] (flat) | R30 (d396e3a) |
| hold at FF, 8 ps | slack >= 0; flat aim >= +7.9 ps | tile +8.7 ps [+7.5], top +8.7 ps [+8.9] (sign-off); block +8.8 ps [+7.9] (flat) | R30 (d396e3a) |
| every crossbar pair, 256 | slack >= 0 | worst setup +48.5 ps [+15.8] at SS, worst hold +44.9 ps [+41.4] at FF (flat) | R30 (d396e3a) |
| clock insertion inside a tile | <= 380 ps | 182.2 ps [181.7] at SS, 115.9 ps [117.2] at FF (flat) | R30 (d396e3a) |
| clock insertion, port to any flop | <= 640 ps | 462.2 ps [457.5] at SS, 315.2 ps [309.8] at FF (flat) | R30 (d396e3a) |
| clock skew, with 5% OCV | <= 120 ps | 97.6 ps [92.1] at SS, 70.0 ps [64.6] at FF (flat) | R30 (d396e3a) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R30 (d396e3a) |
| SLVT share | <= 35% of cells | tile 11.7% [5.7%], top 14.7% [10.0%] (routed) | R30 (d396e3a) |
| static IR drop, tile | <= 1% | 0.23% [0.17%] on the workload | R30 (d396e3a) |
| static IR drop, top | <= 2% | 1.14% [1.17%] on the workload, SRAMs at about 7.2 mW each | R30 (d396e3a) |
| power on the workload, TT | estimate | tile 8.69 mW [8.35], block 238.7 mW [233.7] | R30 (d396e3a) |
| tile utilization at start | 68% | 68.1% of functional cells, 68.7% with the spares (outline of release 1.1) | R30 (d396e3a) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R30 (d396e3a) |
| router violations | 0 | tile 0, top 0 | R30 (d396e3a) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R30 (d396e3a) |
| routed netlists equal to the RTL | proved | both levels, with scan_en low (scan paths by the shift run) and the spare flops as free registers | R30 (d396e3a) |
| scan chains shift | every chain | 4 tile chains, 16 top chains, the same lengths as release 1.1 | R30 (d396e3a) |
| coverage, lines and branches | >= 90% | 100% at both levels | R30 (d396e3a) |
| mutants caught by the benches | >= 85% of all, >= 70% of control | tile 30 of 30 and control 20 of 20 with its extra benches, 29 and 19 by the main bench alone (the release count, R31); top 29 of 30, control 20 of 20 | R30 (d396e3a) |
| cells | about 333,000 | 348,432 synthesized [348,407], NUM_TILES = 12; and in the layouts 4,536 spares and 648 tie cells | R30 (d396e3a) |
| CI from a fresh clone | about 30 minutes | 12.3 minutes, 20 steps | R32 (eb5c55d) |

## RTL freeze

The RTL is frozen at commit 5e8ca2d, and the outline with it: the tile is
81.216 x 96.660 um (7,850.3 um2) and the top 555.552 x 348.570 um (193,648.8 um2),
from the 68% tile utilization (see the plan, section "RTL freeze"). The locked limits
carry the outline as a die-area goal at each level. A later RTL change needs a reason
from a report, a review or a failing test.

One change has been made since. Release 1.2 folds ECO 1 (ALU operation 7 becomes the
step) into `rtl/`, `model/` and `tb/` at commit 05f2ce7. Release 1.1 had made it as a
functional ECO on release 1.0's routed tile, from patches kept in `eco/eco1`. The
reason for folding it now is the base-layer revision that adds the spare cells: the
layout is built anew, so it is built from the sources that the ECO changed.
`make eco1-fold-check` applies the three patches to release 1.1's folders and shows
them equal to the present ones (and fails without the model and bench patches). The
outline stays frozen, now as a fixed height in the tile's settings, and the tile's
functional cells start at 68.1% with ECO 1's cells, 68.7% with the spares.

## What is closed and what is open

Release 1.2 is signed off at both levels (R30, R31), and release 1.1 was rebuilt from
its commit and signed off again by name (R28). Release 1.0 (R20, R27) stays signed
off.

Open or thin, each written down where it belongs:

- One trial (R33) wired a spare inverter into a tile register in metal alone: no
  instance changed, three nets were rerouted, and the router found no violation. No
  metal-only ECO has been released, and the flow for one, with the sign-off
  `[frozen]` table that would show that only wiring changed, is the next ECO's
  (design review, case 18). The review's worked fixes (an enable qualifier in a
  tile, an inverted flag and a pipeline stage at the top) were estimated, not timed
  after the change.
- Flat timing reads the tile's ALU compare chain about 25 ps slower inside the block
  than the tile alone does, on the same cells and slews. The router's delay report
  showed a larger table value and a term for inputs that switch together in the
  block's session only; which setting of its timer makes the sessions differ was not
  found. The tile carries a 30 ps setup margin for it (R29).
- Skew at SS is 97.6 ps of 120 (92.1 in release 1.1), since the top's new tree spreads
  its registers 5 ps wider; insertion is 462.2 ps of 640.
- Tile power on the workload rose from 8.35 to 8.69 mW, with the SLVT share of the
  tile from 5.7% to 11.7% and 48 spare flops a tile clocked every cycle; the two
  shares of the rise were not separated.
- In the release folders that `make release-1.1` and `make release-1.0` build, the
  sign-off command's lock check is not applicable, as no locked limits stand beside
  the checkout there. The limits are those of the present tree.
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, about 7.2 mW, where the
  specification gives 3 mW for IR analysis, so the top's drop is pessimistic (pending
  item lock-sram-power). Every tile copy counts at tile 0's workload power, and the
  activity comes from a simulation without cell delays, so glitch power is left out.
- Paths into and out of the SRAMs rest on the same typical-only model with a 10%
  derate, so their slacks, and the block's Liberty views where an SRAM path sets
  them, are estimates.
- Sign-off's DRC runs the kit's deck on a sample of windows drawn by its seed: 36 of
  the tile's 90 and 392 of the top's 1,960, all clean. The rest of the die has not
  been checked by the deck; the router's own check found no violation anywhere.
- The clock-gate inversion mutant still survives at the top (29 of 30): the top's
  decoder never issues a write and an apply in one cycle, so no top-level bench that
  stays within the bench rules can show it (design review, case 16). At a release
  only the main bench counts, and at the tile it misses that mutant and a lost reset
  of the MAC's stream tag, which the tile's tag bench catches (29 of 30 and 19 of 20
  there, over the bars). No mutant of either draw fell in the step's line of the ALU.
- CI runs the main bench and the top's mutants, not the tile's extra benches; those
  run in the tile's sign-off within `make signoff`.
- The project's own SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival at the port registers, as sign-off asks. The hand-off SDC files
  write that arrival in as numbers; they count from the mean, where sign-off counts
  from the register nearest it, so the hand-off's port slacks read better than
  sign-off's, which the SoC's clock margin must cover (see the hand-off note).
- A spare flop taken into use is not scanned unless the ECO links it into a chain,
  which changes that chain's length and polarity in every tile (design review, case
  29).
- Cell counts: the requirements estimate 25,000 cells a tile and 33,000 at the top;
  synthesis gives 26,738 and 27,576. The locked sizes, 50,000 and 66,000, are
  ceilings at twice each estimate, and the size check passes against them.
- The equivalence proofs hold scan_en low and leave the scan outputs to the shift
  simulation; the spare flops are free registers of the proofs.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs
three lanes side by side: the sign-off command's lock, design and bench checks at both
levels, with mutants and coverage at the top, the four-state reset run and the
model's known-answer cases; synthesis, the equivalence of each synthesized netlist to
the RTL, the layout of both levels through detailed routing and the equivalence of
each routed netlist to the RTL; then sign-off's layout and timing groups on each
routed level, the early constraint checks, and the project's own floorplan, SLVT and
spare census checks. It fails on a router violation or negative slack that
`signoff/pending` does not list.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | both levels' layouts and GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, SLVT share, floorplan, spare census, and the abstracts' pins against release 1.1's; fails at the end if any part failed |
| `make release-1.1`, `make release-1.0` | an earlier release from its commit, in `build/release-NAME/` |
| `make eco1-fold-check` | the sources against release 1.1's with ECO 1's patches applied |
| `make spare-census` | the spare islands of both final layouts against the plan, into `runs/reports/spare_census.txt` |
| `make abstract-check` | both abstracts' size and pins against release 1.1's lists in `runs/reports/release-1.1/` |
| `make model-test` | the reference model's known-answer cases |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes and writes the crossbar pair and insertion reports to `runs/reports/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and self-contained SDC files by mode, with both reports, the spare census and the hand-off note, in `build/handoff/` |
| `make handoff-check` | reads the hand-off back: each level's LEF and Liberty timed in a small wrapper with the hand-off SDC at each corner, the GDS against the LEF's size and pins, the SDC without the sign-off command |
| `make tile-picture` | the placed tile, and the final tile with its spare islands highlighted |
| `make tile-clock-census`, `make top-clock-census` | every clock sink of a level's final layout at SS, grouped by its chain of clock cells from the port |

The project needs:

- `signoff`, the sign-off command, which judges every level; only its SIGNOFF PASS
  counts as signed off;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with the step each one runs;
- OpenROAD (flat timing, scan netlists, floorplan, SLVT and spare checks, pictures),
  KLayout with its Python module (GDS), Tcl, Python 3, git and ImageMagick (pictures),
  and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

`build/` is created by make; nothing under it is committed. On a machine of 47 GB,
`make signoff` and `make ci` do not fit side by side (R17): run them one after the
other. `make signoff RUN=NAME` names the run in the flat timing reports.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, spare cells), the interface note, integration notes, the hand-off note, the design review |
| `rtl/` | SystemVerilog, one module per file: `tile/`, `top/`, and the wrappers in `common/` |
| `model/` | the bit-exact reference model and its known-answer test |
| `eco/` | ECO 1's patches of release 1.1, with a note; folded into the sources in release 1.2 |
| `tb/` | the top-level testbench, the tile's tag and write-with-apply benches, the four-state reset and scan shift benches, own simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement with the spare islands, clock, routing and the final stage per level |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the reports |
| `tools/` | everything that names the team's tools |
