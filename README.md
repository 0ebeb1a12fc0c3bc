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

The routed top of run R15 (commit 75332a4), 555.6 x 348.6 um, wires on M5 to M7:
tiles north and south, the spine with the SRAM pairs west and east of the crossbar.

## Targets and results

Each figure names the run that made it and its commit; the runs are in
[runs/](runs/README.rst). R17 is `make signoff` from a clean checkout: both levels
rebuilt to GDS, the whole sign-off of each and the project's own scripts. R18 is CI
from a fresh clone at the same commit. The layouts of R15 to R18 are the same, byte for
byte.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R17 (886098c) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R17 (886098c) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0 | tile +20.5 ps, top +14.9 ps (sign-off); block +6.5 ps (flat) | R17 (886098c) |
| hold at FF, 8 ps | slack >= 0 | tile +5.1 ps, top +9.7 ps (sign-off); block +7.6 ps (flat) | R17 (886098c) |
| every crossbar pair, 256 | slack >= 0 | worst setup +45.4 ps at SS, worst hold +32.4 ps at FF (flat) | R17 (886098c) |
| clock insertion inside a tile | <= 380 ps | 217.7 ps at SS, 128.7 ps at FF (flat) | R17 (886098c) |
| clock insertion, port to any flop | <= 640 ps | 520.3 ps at SS, 324.8 ps at FF (flat) | R17 (886098c) |
| clock skew, with 5% OCV | <= 120 ps | 118.9 ps at SS, 74.6 ps at FF (flat) | R17 (886098c) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R17 (886098c) |
| SLVT share | <= 35% of cells | tile 2.4%, top 1.6%, block 2.3% (routed) | R17 (886098c) |
| static IR drop, tile | <= 1% | 0.19% on the workload | R17 (886098c) |
| static IR drop, top | <= 2% | 1.12% on the workload, SRAMs at about 7.2 mW each | R17 (886098c) |
| power on the workload, TT | estimate | tile 7.82 mW, block 225.0 mW | R17 (886098c) |
| tile utilization at start | 68% | 67.8% | R17 (886098c) |
| channels between tiles | <= 12 um | 11.664 um | R17 (886098c) |
| outline | about 1.6:1 | 555.552 x 348.570 um, 1.59:1 | R17 (886098c) |
| router violations | 0 | tile 0, top 0 | R17 (886098c) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R17 (886098c) |
| routed netlists equal to the RTL | proved | both levels proved, with scan_en low (scan paths by the shift run) | R17 (886098c) |
| scan chains shift | every chain | 4 tile chains, 16 top chains | R17 (886098c) |
| coverage, lines and branches | >= 90% | 100% at both levels | R17 (886098c) |
| mutants caught by the bench | >= 85% of all, >= 70% of control | 29 of 30 (96.7%) at each level, control 20 of 20 | R17 (886098c) |
| cells | about 333,000 | 344,821 synthesized, NUM_TILES = 12 | R17 (886098c) |
| CI from a fresh clone | about 30 minutes | 17.2 minutes, 18 steps | R18 (886098c) |

Timing is sign-off's at each level, where the top reads the tile's timing views, and
the project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

## RTL freeze

The RTL is frozen at commit 5e8ca2d, and the outline with it: the tile is
81.216 x 96.660 um (7,850.3 um2) and the top 555.552 x 348.570 um (193,648.8 um2),
from the 68% tile utilization (see the plan, section "RTL freeze"). A later RTL
change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Both levels are signed off: `make signoff` from a clean checkout at commit 886098c
rebuilt both levels and gave SIGNOFF PASS for `isp_tile` and then for `isp_top`
(R17, and R15 before it on the same layouts). The project's own scripts passed in the
same run: the routed netlists were proved equal to the RTL, every scan chain shifted,
flat timing met every crossbar pair and both clock caps, and the four-state reset run,
the SLVT share and the floorplan check passed. `make handoff` builds the hand-off views
of both levels.

Open or thin, each written down where it belongs:

- Clock skew meets its 120 ps cap by 1.1 ps in flat timing (118.9 ps at SS). The
  layout's own insertion report reads less, 108 ps, because it takes the tiles' clock
  delays from their timing views, which carry no derate, so only the flat figure
  counts.
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, about 7.2 mW, where the
  specification gives 3 mW for IR analysis, so the top's drop is pessimistic (pending
  item lock-sram-power). Every tile copy counts at tile 0's workload power, and the
  activity comes from a simulation without cell delays, so glitch power is left out.
- Paths into and out of the SRAMs rest on the same typical-only model with a 10%
  derate, so their slacks are estimates.
- Sign-off's DRC runs the kit's deck on a sample of windows drawn by its seed: 36 of
  the tile's 90 and 392 of the top's 1,960 in R17, all clean. The rest of the die has
  not been checked by the deck; the router's own check found no violation anywhere.
- One kind of mutant survives at both levels: an inverted clock on a coefficient
  clock gate, which loads the same value half a cycle early and which no output can
  show. The prover left it undecided, so it is counted as a survivor.
- The SDC files source the sign-off command's own Tcl procedures for the mean clock
  arrival at the port registers from its install path, so an SoC team that reads them
  needs those procedures or the arrival written in.
- Cell counts: the requirements estimate 25,000 cells a tile and 33,000 at the top;
  synthesis gives 26,450 and 27,541 (R01). The locked sizes, 50,000 and 66,000, are
  ceilings set at twice each estimate, and the size check passes against them.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs
three lanes side by side: the sign-off command's lock, design and bench checks at both
levels, with mutants and coverage at the top, and the four-state reset run; synthesis,
the equivalence of each synthesized netlist to the RTL, the layout of both levels
through detailed routing, and the equivalence of each routed netlist to the RTL; then
sign-off's layout and timing groups on each routed level, the early constraint checks,
and the project's own floorplan and SLVT checks. It fails on a router violation or
negative slack that `signoff/pending` does not list.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | both levels to GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, SLVT share, floorplan; fails at the end if any part failed |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes and writes the crossbar pair and insertion reports to `runs/reports/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and the SDC by mode, and both reports, in `build/handoff/` |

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
other.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file: `tile/`, `top/`, and the wrappers in `common/` |
| `model/` | the bit-exact reference model and its known-answer test |
| `tb/` | the top-level testbench, the tile's tag bench, the four-state reset and scan shift benches, own simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement, clock, routing and ECO per level |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the two reports |
| `tools/` | everything that names the team's tools |
