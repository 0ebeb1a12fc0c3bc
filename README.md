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

The routed top of run R19 (commit 8ac0a6c), which R20 and R24 rebuilt byte for byte
and release 1.1 keeps, 555.6 x 348.6 um, wires on M5 to M7: tiles north and south,
the spine with the SRAM pairs west and east of the crossbar.

## Release 1.1

Release 1.1 is commit 75e8204. It is release 1.0 with ECO 1: operation 7 of the
pixel ALU, a second pass in 1.0, is now the step, which gives ALU_B where
s >= ALU_A and 0 below it, for a binary mask from one tile
([eco/eco1](eco/eco1/README.rst)). Everything else the ports and registers show is
unchanged.

The ECO is a scripted stage on release 1.0's routed tile, which make rebuilds byte for
byte first. The RTL, model and testbench changes are patches that make applies to a
copy, so `rtl/`, `model/` and `tb/` stay at release 1.0. The stage adds 122 cells
(0.46% of the tile's 26,450 synthesized cells, against 1%) in free sites, moves and removes no start cell, swaps 304 start
cells between flavors in place and reroutes 635 nets, and keeps the tile's pins,
outline, placement and clock tree, so its abstract is release 1.0's and the top's
layout is kept as it was ([runs/r22_eco1.rst](runs/r22_eco1.rst)).

From a clean checkout at that commit, run R24 rebuilt release 1.0's final DEFs byte
for byte, built the ECO, and gave `make signoff` in 35.5 minutes with SIGNOFF PASS for
`isp_tile-eco1` and then `isp_top-eco1` and every script of the project's own
passing; then `make handoff` with its read-back. `signoff run --release` passed at
both levels (R25), and CI passed from a fresh clone (R26). The first clean run, R23,
had stopped at the ECO's start check on a missing folder. The runs are in
[runs/](runs/README.rst).

The hand-off (`make handoff`, in `build/handoff/`) holds, for each level, the GDS,
the routed scan-stitched netlist, its SPEF (one extraction set serves the slow and the
fast RC), the LEF abstract, Liberty at SS, TT and FF, and self-contained SDC files for
`func` and `shift` with the mean clock arrival written in per corner; beside them the
crossbar pair report and the per-tile insertion report at SS and FF, and a note
([doc/handoff.rst](doc/handoff.rst)). `make handoff-check` reads every view back as an
integrator would. For the SoC nothing changes at the pins: both abstracts equal
release 1.0's, and the top's timing arcs moved by at most 0.3 ps. The integration
notes ([doc/integration.rst](doc/integration.rst)) say which figures moved.

## Release 1.0

Release 1.0 is commit d1a4281, signed off by run R20 from a clean checkout and
released with `signoff run --release` at both levels; CI passed from a fresh clone
(R21). `make signoff-release-1.0` signs it off again from the same layouts (R27, SIGNOFF
PASS at both levels with every own script passing), and `make handoff RELEASE=1.0`
builds its views in `build/handoff-1.0/`.

## Targets and results

Every figure is from run R24 at commit 75e8204 (release 1.1) unless another run is
named; where release 1.0's figure (R20) differs, it is given in brackets. Timing is
sign-off's at each level, where the top reads the tile's timing views, and the
project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed (R25) | R24 (75e8204) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed (R25) | R24 (75e8204) |
| ECO 1 cells added | <= 1% of the tile's 26,450 (264) | 122; none moved or removed | R24 (75e8204) |
| ECO 1 keeps | pins, pin order, outline, placement, clock tree | kept (sign-off's frozen check); the tile abstract equals 1.0's | R24 (75e8204) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0 | tile +13.4 ps [+13.3], top +18.9 ps [+19.0] (sign-off); block +2.3 ps [+9.1] on the ALU path that the ECO lengthened (flat) | R24 (75e8204) |
| hold at FF, 8 ps | slack >= 0 | tile +7.5 ps, top +8.9 ps (sign-off); block +7.9 ps (flat) | R24 (75e8204) |
| every crossbar pair, 256 | slack >= 0 | worst setup +15.8 ps [+15.9] at SS, worst hold +41.4 ps [+41.3] at FF (flat) | R24 (75e8204) |
| clock insertion inside a tile | <= 380 ps | 181.7 ps [181.5] at SS, 117.2 ps [116.8] at FF (flat) | R24 (75e8204) |
| clock insertion, port to any flop | <= 640 ps | 457.5 ps [457.4] at SS, 309.8 ps at FF (flat) | R24 (75e8204) |
| clock skew, with 5% OCV | <= 120 ps | 92.1 ps [92.0] at SS, 64.6 ps [64.7] at FF (flat) | R24 (75e8204) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R24 (75e8204) |
| SLVT share | <= 35% of cells | tile 5.7% [4.5%], top 10.0% (routed) | R24 (75e8204) |
| static IR drop, tile | <= 1% | 0.17% on the workload | R24 (75e8204) |
| static IR drop, top | <= 2% | 1.17% on the workload, SRAMs at about 7.2 mW each | R24 (75e8204) |
| power on the workload, TT | estimate | tile 8.35 mW [8.31], block 233.7 mW [233.3] | R24 (75e8204) |
| tile utilization at start | 68% | 67.8% | R20 (d1a4281) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R24 (75e8204) |
| router violations | 0 | tile 0, top 0 | R24 (75e8204) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R24 (75e8204) |
| routed netlists equal to the RTL | proved | both levels proved against the patched RTL, with scan_en low (scan paths by the shift run) | R24 (75e8204) |
| scan chains shift | every chain | 4 tile chains, 16 top chains | R24 (75e8204) |
| coverage, lines and branches | >= 90% | 100% at both levels | R24 (75e8204) |
| mutants caught by the benches | >= 85% of all, >= 70% of control | tile 30 of 30 and control 20 of 20 with its extra benches, 29 and 19 by the main bench alone (the release count); top 29 of 30, control 20 of 20 | R24 (75e8204) |
| cells | about 333,000 | 348,407 synthesized [344,951], NUM_TILES = 12 | R24 (75e8204) |
| CI from a fresh clone | about 30 minutes | 14.0 minutes, 23 steps | R26 (2c8bda1) |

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
them equal to the present ones. The outline stays frozen, and the tile's functional
cells start at 68.1% with ECO 1's cells.

## What is closed and what is open

Release 1.1 is signed off at both levels (R24, R25): ECO 1 on the tile, and the top's
unchanged layout read with the ECO tile's views and GDS. Release 1.0 (R20) stays
signed off and can be signed off and handed off again by name. In release 1.0 the
clock trees were rebuilt of SLVT cells, clock gates included, and the top's ECO stage
sizes each tile pin's leaf buffer so that the tiles' flops sit inside the top
registers' window ([runs/r19_clock_skew.rst](runs/r19_clock_skew.rst)).

Open or thin, each written down where it belongs:

- The top's ECO configuration has no `[frozen]` table. With release 1.0's final top
  DEF as the start, the sign-off command stops with "frozen.start is the final layout
  itself", since release 1.1's top layout is that DEF byte for byte. The pending item
  eco1-top-frozen says so, and `make eco1-start-check` holds both final DEFs to
  release 1.0's checksums in its place. The tile's `[frozen]` table is checked in
  full.
- ECO 1 left the ALU path that it lengthened with +2.3 ps of setup in flat timing at
  SS (the flow's own figure too), against +9.1 ps for release 1.0's worst path.
  Sign-off's own tile figure is +13.4 ps; the two analyses differed in the same way
  for release 1.0 (+13.3 ps against the flow's +9.1 ps). The margin came from swapping 304 start cells from LVT to SLVT in place; no start
  cell could be moved or resized.
- The patch is proposed by simulating the new netlist against the layout and is
  trusted only through the proofs: both routed netlists were proved equal to the
  patched RTL, by the equivalence checker and by sign-off's equiv and rtl checks. The
  default mutant draw put no mutant into the new operation's line; the `step` test was
  seen to catch nine hand-made mutants of it (`>` for `>=`, a wrong lane or bit,
  always B, always 0 and others), made in copies outside the repository.
- Skew is now the span of the top's own registers (92.0 ps of 120), whose nominal
  spread is about 30 ps; the derates add about 62 ps at the mean insertion of
  410 ps. The tiles launch later than before against the crossbar registers, so the
  worst crossbar pair setup fell from +45.4 ps to +15.9 ps, and the top's setup
  repair placed more SLVT (10.0% of the top's cells against 1.6%).
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, about 7.2 mW, where the
  specification gives 3 mW for IR analysis, so the top's drop is pessimistic (pending
  item lock-sram-power, 1.17% against 2%). Every tile copy counts at tile 0's workload
  power, and the activity comes from a simulation without cell delays, so glitch power
  is left out.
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
  there, over the bars).
- CI runs the main bench and the top's mutants, not the tile's extra benches; those
  run in the tile's sign-off within `make signoff`.
- The project's own SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival at the port registers, as sign-off asks. The hand-off SDC files
  write that arrival in as numbers; they count from the mean, where sign-off counts
  from the register nearest it, so the hand-off's port slacks read better than
  sign-off's (by 10 to 32 ps when first compared, on the R17 layouts), which the SoC's
  clock margin must cover (see the hand-off note).
- Cell counts: the requirements estimate 25,000 cells a tile and 33,000 at the top;
  synthesis gives 26,450 and 27,551. The locked sizes, 50,000 and 66,000, are
  ceilings at twice each estimate, and the size check passes against them.
- The equivalence proofs hold scan_en low and leave the scan outputs to the shift
  simulation.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It
applies the ECO's patches to a copy, then runs three lanes side by side: the sign-off
command's lock, design and bench checks on release 1.1 at both levels, with mutants
and coverage at the top, the four-state reset run and the model's known-answer cases;
synthesis, the equivalence of each synthesized netlist to the RTL, the layout of both
levels through detailed routing, release 1.0's final DEFs against their checksums,
the ECO stage through detailed routing, and the equivalence of each routed netlist of
release 1.1 to the patched RTL; then sign-off's layout and timing groups, with the
tile's frozen check, on each routed level, the early constraint checks, and the
project's own floorplan and SLVT checks. It fails on a router violation or negative
slack that `signoff/pending` does not list.

Make works on release 1.1 by default. `RELEASE=1.0` points simulation, the routed
netlist proofs, scan shift, flat timing, sign-off and the hand-off at release 1.0.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | release 1.0's layouts of both levels, ECO 1 on the tile, the GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, SLVT share, floorplan; fails at the end if any part failed |
| `make signoff-release-1.0` | the same for release 1.0 without the ECO |
| `make eco1` | ECO 1 alone: patched copy, synthesis, the patch, the ECO stage, tile views and GDS, the top's GDS, and the checks that the start is release 1.0's and the abstract is unchanged |
| `make model-test` | the reference model's known-answer cases |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes and writes the crossbar pair and insertion reports to `runs/reports/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and self-contained SDC files by mode, with both reports and the hand-off note, in `build/handoff/` (`RELEASE=1.0`: `build/handoff-1.0/`) |
| `make handoff-check` | reads the hand-off back: each level's LEF and Liberty timed in a small wrapper with the hand-off SDC at each corner, the GDS against the LEF's size and pins, the SDC without the sign-off command |
| `make tile-clock-census`, `make top-clock-census` | every clock sink of a level's final layout at SS, grouped by its chain of clock cells from the port |

The project needs:

- `signoff`, the sign-off command, which judges every level; only its SIGNOFF PASS
  counts as signed off;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with the step each one runs;
- OpenROAD (flat timing, scan netlists, floorplan and SLVT checks, pictures), KLayout
  with its Python module (GDS), Tcl, Python 3 and ImageMagick (pictures), and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

`build/` is created by make; nothing under it is committed. On a machine of 47 GB,
`make signoff` and `make ci` do not fit side by side (R17): run them one after the
other. `make signoff RUN=NAME` names the run in the flat timing reports.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file: `tile/`, `top/`, and the wrappers in `common/` (release 1.0) |
| `model/` | the bit-exact reference model and its known-answer test (release 1.0) |
| `eco/` | ECO 1's patches of the RTL, model and testbench, with a note |
| `tb/` | the top-level testbench, the tile's tag and write-with-apply benches, the four-state reset and scan shift benches, own simulation models (release 1.0) |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement, clock, routing and ECO per level |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the two reports |
| `tools/` | everything that names the team's tools |
