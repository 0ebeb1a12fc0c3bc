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
crossbar. Release 1.3 keeps this layout and adds 130 um of wire at the top and 70 um
in each tile.

## Release 1.3

Release 1.3 is commit f350e67, which run R38 signed off from a clean checkout and
passed through the release bars at both levels. It is release 1.2's layout of both levels with ECO 2
made in metal alone: five spare cells of release 1.2's islands are wired into the
logic, and every cell, its place and every base layer stay as release 1.2 drew them.
It refuses two configuration writes that release 1.2 took:

- A tile MODE write with a reserved window or MAC setting (MODE[1:0] or MODE[3:2] is
  3). Reserved settings give unspecified results, so a stream must never run them.
  The stream's pending MODE keeps its value, and the other stream's is untouched.
- An odd WIDTH or HEIGHT, refused as one out of range is, with err_format set at once
  and again at the next apply. The output compressor codes 2 x 2 blocks and takes only
  even geometry.

<img src="doc/images/isp_tile_eco2.png" width="240" alt="Release 1.3 tile with island 06 and the nets that ECO 2 touched highlighted">

The tile of release 1.3 (run R36, commit 78afa80; R38's final DEF is the same) with
island 06's spares and the ten nets that the patch touched highlighted.

- The patch plan (plan, section "ECO 2 patch plan") gives, for each change, the nets
  of release 1.2's routed netlists, the spares and their connections, the nets cut
  and made, the island, the slack before and after, and the masks. A review of it
  against the netlists and the layouts, gate by gate, gave the design review's cases
  31 to 43.
- The tile uses `spare_06_oai22_0`, `spare_06_inv_0` and `spare_06_nor2_0`, which
  qualify both mode gates' shared address term; the top uses `spare_24_ao22_0` and
  `spare_24_aoi22_0`, which add the odd term to the decoder's range check. 333 of 336
  spares are left in the tile and 502 of 504 at the top.
- The masks drawn again are M1 to M6 and V1 to V5 in the tile, and at the top M1 to M7
  and V1 to V6 with the tile's ([runs/reports/gds_masks.txt](runs/reports/gds_masks.txt)).
  The router's incremental mode draws the new branches on any signal layer; the
  trials that led there are in [runs/r34_eco2_trials.rst](runs/r34_eco2_trials.rst).
- The sources stay at release 1.2, so that make builds release 1.2's databases from
  them; ECO 2 is three patches in [eco/eco2](eco/eco2/README.rst), which make applies
  to a copy in `build/eco2/src`.

From a clean checkout at that commit, run R38 gave `make signoff` with SIGNOFF PASS
for `isp_tile-eco2` and then `isp_top-eco2`, with `[frozen]` keeping release 1.2's
base layers, pins, pin order, outline and clock tree at both levels, no cell added,
removed, moved or resized, the three `[[fault]]` entries caught, and every script of
the project's own passing; then `make handoff` with its read-back, and `signoff run
--release` with SIGNOFF PASS at both levels. CI from a fresh clone (R39) passed in
16.1 minutes. Run R36 had signed off commit 78afa80 the same way, with the same
final DEFs and figures; the commits between them correct the flat reports' header
and change documents. The runs are in [runs/](runs/README.rst).

The hand-off (`make handoff`, in `build/handoff/`) holds, for each level, the GDS,
the routed scan-stitched netlist, its SPEF (one extraction set serves the slow and the
fast RC), the LEF abstract, Liberty at SS, TT and FF, and self-contained SDC files for
`func` and `shift` with the mean clock arrival written in per corner; beside them the
crossbar pair report, the per-tile insertion report, the spare census, the list of
masks to make again and a note ([doc/handoff.rst](doc/handoff.rst)) with each level's
spares left. The integration notes ([doc/integration.rst](doc/integration.rst)) say
what the SoC must redo and which figures moved.

## Earlier releases

Release 1.2 is built from the present sources by `make signoff RELEASE=1.2`, `make
handoff RELEASE=1.2` (into `build/handoff-1.2/`) and so on; its reports are in
`runs/reports/release-1.2`. Each release before it is built from its own commit by
one command, which checks the commit out as a git worktree in
`build/release-NAME/src` and runs that commit's own `make signoff`, `make handoff` and
`make handoff-check` there, with the verdicts in `build/release-NAME/verdicts.txt`:

| release | commit | signed off by | command |
|---|---|---|---|
| 1.2 | d396e3a | R30, release bars R31 | `make signoff RELEASE=1.2` |
| 1.1 | 75e8204 | R24, release bars R25; rebuilt by R28 | `make release-1.1` |
| 1.0 | d1a4281 | R20, again R27; rebuilt by R37 (SIGNOFF PASS at both levels) | `make release-1.0` |

Release 1.2 is a new layout of both levels with ECO 1 folded into the sources and
spare islands in the base layers of both (plan, section "Spare cells"; design review,
cases 17 to 30). Release 1.1 is release 1.0 with ECO 1, a scripted functional ECO of
122 cells on release 1.0's routed tile ([eco/eco1](eco/eco1/README.rst)); its top
layout is release 1.0's. Release 1.0 is the first signed-off layout of both levels.

## Targets and results

Every figure is from run R38 at commit f350e67 (release 1.3) unless another run is
named; release 1.2's figure (R30) is given in brackets where it differs. Timing is
sign-off's at each level, where the top reads the tile's timing views, and the
project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release` too | R38 (f350e67) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 32 checks; with `--release` too | R38 (f350e67) |
| metal only, against release 1.2 | base layers, pins, pin order, outline and clock tree unchanged | `[frozen]` passed at both levels; cells added, removed, moved and resized 0; nets rerouted 10 tile, 7 top | R38 (f350e67) |
| masks drawn again | only the patch plan's | tile M1 to M6, V1 to V5; top M1 to M7, V1 to V6 (tile's included); every base layer kept | R38 (f350e67) |
| ECO 2 function | refused writes at the pins | the reserved and geometry tests and three sign-off faults (each change taken back, the step's low side) | R38 (f350e67) |
| routed netlists equal to the patched RTL | proved | both levels, with scan_en low (scan paths by the shift run) and the spare flops as free registers | R38 (f350e67) |
| pins against release 1.1 | equal, so the SoC sees no change | both abstracts: same size and pin shapes in the same order (272 tile, 951 top) | R38 (f350e67) |
| spares | the plan's in use, the rest free | tile 3 in use, 333 left of 336; top 2 in use, 502 left of 504; reach 16.2 and 51.1 um | R38 (f350e67) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0; flat aim >= +11.1 ps (release 1.2) | tile +44.2 ps, top +22.1 ps [+23.0] (sign-off); block +11.0 ps [+11.1] (flat) | R38 (f350e67) |
| hold at FF, 8 ps | slack >= 0; flat aim >= +8.8 ps | tile +8.7 ps, top +8.7 ps (sign-off); block +8.8 ps (flat) | R38 (f350e67) |
| patched paths | slack >= 0 | tile +248.5 / +250.1 ps at SS, +95.6 / +93.8 ps at FF; top +50.5 / +51.0 / +30.2 ps at SS, +77.8 / +78.0 / +84.0 ps at FF (the router's figures) | R38 (f350e67) |
| every crossbar pair, 256 | slack >= 0 | worst setup +48.5 ps at SS, worst hold +44.9 ps at FF (flat) | R38 (f350e67) |
| clock insertion inside a tile | <= 380 ps | 182.2 ps at SS, 115.9 ps at FF (flat) | R38 (f350e67) |
| clock insertion, port to any flop | <= 640 ps | 462.3 ps [462.2] at SS, 315.2 ps at FF (flat) | R38 (f350e67) |
| clock skew, with 5% OCV | <= 120 ps | 97.6 ps at SS, 70.0 ps at FF (flat) | R38 (f350e67) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R38 (f350e67) |
| SLVT share | <= 35% of cells | tile 11.7%, top 14.7% (routed) | R38 (f350e67) |
| static IR drop, tile | <= 1% | 0.23% on the workload | R38 (f350e67) |
| static IR drop, top | <= 2% | 1.14% on the workload, SRAMs at about 7.2 mW each | R38 (f350e67) |
| power on the workload, TT | estimate | tile 8.69 mW, block 238.7 mW | R38 (f350e67) |
| tile utilization at start | 68% | 68.1% of functional cells, 68.7% with the spares (outline of release 1.1) | R30 (d396e3a) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R38 (f350e67) |
| router violations | 0 | tile 0, top 0 | R38 (f350e67) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R38 (f350e67) |
| scan chains shift | every chain | 4 tile chains, 16 top chains, the same lengths as release 1.1 | R38 (f350e67) |
| coverage, lines and branches | >= 90% | 100% at both levels | R38 (f350e67) |
| mutants caught by the benches | >= 85% of all, >= 70% of control | tile 30 of 30 and control 20 of 20 with its extra benches, 96.7% and 95.0% by the main bench alone; top 29 of 30, control 20 of 20 | R38 (f350e67) |
| cells | about 333,000 | 348,432 synthesized for the layouts, NUM_TILES = 12; in the layouts 4,536 spares and 648 tie cells, of which 38 spares in use (3 in each tile copy and 2 at the top) | R30 (d396e3a) |
| CI from a fresh clone | about 30 minutes | 16.1 minutes (968 s), every step passing | R39 (af5b7be) |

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

Release 1.3 changes the function again, by ECO 2, and leaves `rtl/`, `model/` and
`tb/` at release 1.2 so that make still builds release 1.2's databases: the RTL,
model and bench changes are patches in `eco/eco2`, applied to a copy. The reasons
come from the block's use: a stream must never run a reserved MODE setting, whose
results are unspecified, and the output compressor takes only even geometry, so an
odd WIDTH or HEIGHT must be refused before it reaches the tiles. Both were found
after release 1.2's masks were made, so the change is made in metal with the spare
cells, and release 1.2's base layers stay frozen.

## What is closed and what is open

Release 1.3 has SIGNOFF PASS at both levels from a clean `make signoff` and from the
release bars (`signoff run --release`) at both levels (R38), as a metal-only change of
release 1.2 whose base layers the sign-off's `[frozen]` check keeps, and CI passes from
a fresh clone (R39). Release 1.2 stays signed
off (R30, R31) and is built by name from the tree; release 1.1 was rebuilt from its
commit (R28) and release 1.0 from its own (R37).

Open or thin, each written down where it belongs:

- The release draws 13 masks again at the top and 11 in the tile for about 200 um of
  new wire. The router's incremental mode draws the new branches on any signal layer,
  and a cap on its layers rips up every wire above the cap (R34). Holding every other
  net as fixed shapes in a scratch database, routing the changed nets on M2 and M3
  and splicing them back would need only the lower masks; that was not built (design
  review, case 33).
- The flat setup aim of +11.1 ps (release 1.2) is missed by 0.1 ps (+11.0 ps), and the
  top's sign-off setup is +22.1 ps against +23.0: the new top wires pass beside the
  north clock trunk's first net, whose arrivals move by about 0.1 ps, and the port
  budgets now count from another reference register (R35). No patched path is among
  the worst.
- The top's patched paths came out 15 to 30 ps below the plan's estimate, because the
  decoder's AO21 now drives both spares' paired inputs over 22 um (design review, case
  32); they keep 30 ps or more.
- The first metal-only trial (R33) and the fixes that the spare plan's review worked
  through (an inverted flag and a pipeline stage at the top) were not released; ECO 2
  used the enable-qualifier and changed-condition kinds.
- Flat timing reads the tile's ALU compare chain about 25 ps slower inside the block
  than the tile alone does, on the same cells and slews. The router's delay report
  showed a larger table value and a term for inputs that switch together in the
  block's session only; which setting of its timer makes the sessions differ was not
  found. The tile carries a 30 ps setup margin for it (R29).
- Skew at SS is 97.6 ps of 120 (92.1 in release 1.1), since release 1.2's new tree
  spreads its registers 5 ps wider; insertion is 462.3 ps of 640.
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
  only the main bench counts, and at the tile it misses one mutant of all and one of
  control that the tile's extra benches catch (96.7% and 95.0% there, over the
  bars). No mutant of either draw fell in the step's low side; a sign-off fault now
  breaks it, and the main bench catches that.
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
- `remap21086` at the top drives nothing after ECO 2 and stays, since a metal-only
  change removes no cell; its output faults can't be observed. The spares in use are
  now functional logic that the scan test reaches like any other gate.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs
three lanes side by side: the sign-off command's lock, design and bench checks at both
levels, with mutants and coverage at the top, the four-state reset run and the
model's known-answer cases, all on release 1.3's patched sources; synthesis, the
equivalence of each synthesized netlist to the RTL, the layout of both levels of
release 1.2 through detailed routing, both ECO 2 stages on it and the equivalence of
each patched routed netlist to the patched RTL; then sign-off's layout, timing and
`[frozen]` checks on each level of release 1.3, the early constraint checks, and the
project's own floorplan, SLVT and spare census checks and the GDS layer compare. It fails on a router violation or negative slack that
`signoff/pending` does not list.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | release 1.3: both levels' layouts of release 1.2, both ECO 2 stages with views and GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, SLVT share, floorplan, spare census, the abstracts' pins against release 1.1's and the GDS layer compare against release 1.2; fails at the end if any part failed. `RELEASE=1.2` signs off release 1.2 |
| `make eco2` | both ECO 2 stages on release 1.2's final databases, after checking them against release 1.2's checksums, with the tile's views and GDS and the top's GDS |
| `make eco2-gds-compare` | each level's GDS against release 1.2's, layer by layer, failing on a layer outside the patch plan's masks; the report goes to `runs/reports/gds_masks.txt` |
| `make eco2-gds-compare-fault` | shows that compare failing on a copy of the tile with one cell moved |
| `make eco2-picture` | the patched tile with the used spares and the touched nets highlighted |
| `make release-1.1`, `make release-1.0` | an earlier release from its commit, in `build/release-NAME/` |
| `make eco1-fold-check` | the sources against release 1.1's with ECO 1's patches applied |
| `make spare-census` | the spare islands of both final layouts against the plan, and the spares in use against `eco/eco2/spares_used.txt`, into `runs/reports/spare_census.txt` |
| `make abstract-check` | both abstracts' size and pins against release 1.1's lists in `runs/reports/release-1.1/` |
| `make model-test` | the reference model's known-answer cases |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes and writes the crossbar pair and insertion reports to `runs/reports/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and self-contained SDC files by mode, with both reports, the spare census, the list of masks to make again and the hand-off note, in `build/handoff/` (`RELEASE=1.2`: release 1.2's, in `build/handoff-1.2/`) |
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
| `eco/` | ECO 2's patches of release 1.3 with its masks, spares and faults; ECO 1's patches of release 1.1, folded into the sources in release 1.2 |
| `tb/` | the top-level testbench, the tile's tag and write-with-apply benches, the four-state reset and scan shift benches, own simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement with the spare islands, clock, routing and the final stage per level |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the reports |
| `tools/` | everything that names the team's tools |
