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

The routed top of release 1.4 (run R44, commit 0eaa4f2), 555.6 x 348.6 um, wires
on M5 to M7: tiles north and south, the spine with the SRAM pairs west and east of the
crossbar.

## Release 1.4

Release 1.4 is commit 121ca01. Its sources and flow are those of commit 0eaa4f2,
which a `make signoff` (run R44) and the release bars (`signoff run --release`, run
R45) signed off at both levels; the commits after it change records and documents
only. `make handoff` built release 1.4 at 121ca01 and its read-back passed (R45),
and CI from a fresh clone passed there (R46). It is a new layout of both levels, with
release 1.3's function, pins and outline, built to draw less power:

- ECO 2 is folded into `rtl/`, `model/` and `tb/` (commit 0a4f484), and the testbench
  is release 1.3's, locked. `make eco2-fold-check` shows that commit's sources equal
  release 1.3's with ECO 2's patches applied. Every register of the layouts is proved
  equal to these sources, which are release 1.3's function.
- The clock trees of both levels are built of x4 to x12 buffers in place of x12 and
  x16f, with the leaves aimed at 60 ps at SS in place of 50, and repair gives the slack
  beyond its margin back as smaller cells. The tile's setup margin is 1 ps, derived
  from the cause below, in place of 30.
- The spare islands of release 1.2's plan are laid again, all free.

Power on the workload at TT, by sign-off (release 1.3: run R40, which rebuilt R38's
layouts; release 1.4: run R44):

| figure | release 1.3 | release 1.4 | change | goal |
|---|---|---|---|---|
| tile, `power_mw` | 8.685 mW | 7.564 mW | -12.9% | at most 7.64 mW |
| tile clock network (tree, gates, flop clock pins) | 5.256 mW | 4.347 mW | | |
| top's own logic, `power_mw - macro_power_mw` | 19.903 mW | 16.507 mW | -17.1% | at most 17.51 mW |
| block apart from the SRAMs (tiles and top logic) | 124.13 mW | 107.27 mW | -13.6% | |
| block, `power_mw` | 238.66 mW | 221.81 mW | -7.1% | reported |
| SLVT share, tile / top | 11.7% / 14.7% | 2.7% / 4.5% | | at or below release 1.3's |

Sign-off counts the tiles as macros at the top, so `power_mw - macro_power_mw` is the
top's own logic. The breakdown by group, kind, unit and flavour of both releases is in
the plan (section "Power") and in `runs/reports/power_*.txt` (release 1.4) and
`runs/reports/release-1.3/` (release 1.3). Each lever's trial is in
[runs/r42_tile_power_trials.rst](runs/r42_tile_power_trials.rst) and
[runs/r43_top_power_trial.rst](runs/r43_top_power_trial.rst).

Flat timing had read the tile's ALU compare chain about 25 ps slower in the block than
the tile alone, which release 1.2 covered with a 30 ps setup margin in the tile. The
cause was the router's timer: unlike sign-off's, it adds delay for gate inputs that
it takes to switch together, and which gates get that term depends on which tile
inputs share a net at the top, so six of the twelve tile copies read the chain 22 to
31 ps slower (run R41, [runs/r41_flat_versus_tile.rst](runs/r41_flat_versus_tile.rst)).
The layout stages, the views and flat timing now calculate delays one input at a
time, as sign-off does. Every tile endpoint then read at most 0.03 ps worse in the
block than alone, so the tile's margin is 1 ps (plan, section "Timing budgets"). On
release 1.4 the tile's own final reading is +1.2 ps and flat timing's worst path inside
a tile copy +1.2 ps (R44).

What the SoC must redo is in the integration notes: every mask and every view of both
levels, nothing at the pins ([doc/integration.rst](doc/integration.rst)).

## Earlier releases

Each earlier release is built from its own commit by one command, which checks the
commit out as a git worktree in `build/release-NAME/src` and runs that commit's own
`make signoff`, `make handoff` and `make handoff-check` there, with the verdicts in
`build/release-NAME/verdicts.txt`:

| release | commit | signed off by | command |
|---|---|---|---|
| 1.3 | f350e67 | R38, release bars R38; rebuilt by R40 with the same final DEFs | `make release-1.3` |
| 1.2 | d396e3a | R30, release bars R31 | `make release-1.2` |
| 1.1 | 75e8204 | R24, release bars R25; rebuilt by R28 | `make release-1.1` |
| 1.0 | d1a4281 | R20, again R27; rebuilt by R37 | `make release-1.0` |

Release 1.3 is release 1.2's layout with ECO 2 made in metal alone: a tile MODE write
with a reserved window or MAC setting, and an odd WIDTH or HEIGHT, are refused
([eco/eco2](eco/eco2/README.rst)); its reports are in `runs/reports/release-1.3`.
Release 1.2 is a new layout of both levels with ECO 1 folded into the sources and
spare islands in the base layers of both. Release 1.1 is release 1.0 with ECO 1, a
scripted functional ECO of 122 cells on release 1.0's routed tile
([eco/eco1](eco/eco1/README.rst)). Release 1.0 is the first signed-off layout of both
levels. In the release folders that these commands build, the sign-off command's lock
check is not applicable, as no locked limits stand beside the checkout there.

## Targets and results

Every figure is from run R44 at commit 0eaa4f2 (release 1.4) unless another run is
named; release 1.3's figure (R38) is given in brackets where it differs. Timing is
sign-off's at each level, where the top reads the tile's timing views, and the
project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` (R45) | R44 (0eaa4f2) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with `--release` (R45) | R44 (0eaa4f2) |
| power goal, tile | at most 7.64 mW (12% under release 1.3) | 7.564 mW [8.685] | R44 (0eaa4f2) |
| power goal, top's own logic | at most 17.51 mW (12% under release 1.3) | 16.507 mW [19.903]; block 221.8 mW [238.7], 107.3 mW of it outside the SRAMs [124.1] | R44 (0eaa4f2) |
| function | release 1.3's | sources equal release 1.3's (`make eco2-fold-check`); both routed netlists proved equal to them with scan_en low; locked bench passes; ECO 2's three faults caught | R44 (0eaa4f2) |
| pins against release 1.1 | equal, so the SoC sees no change | both abstracts: same size and pin shapes in the same order (272 tile, 951 top) | R44 (0eaa4f2) |
| spares | the plan's islands, all free | tile 336 of 336, top 504 of 504 free; reach 16.1 and 51.1 um | R44 (0eaa4f2) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0; flat >= 0 with the tile's 1 ps margin | tile +3.3 ps [+44.2], top +6.2 ps [+22.1] (sign-off); block +1.2 ps [+11.0] (flat, inside a tile) | R44 (0eaa4f2) |
| hold at FF, 8 ps | slack >= 0 | tile +7.3 ps [+8.7], top +9.0 ps [+8.7] (sign-off); block +8.1 ps [+8.8] (flat) | R44 (0eaa4f2) |
| every crossbar pair, 256 | slack >= 0 | worst setup +11.9 ps at SS [+48.5], worst hold +29.5 ps at FF [+44.9] (flat) | R44 (0eaa4f2) |
| clock insertion inside a tile | <= 380 ps | 200.4 ps at SS [182.2], 126.1 ps at FF [115.9] (flat) | R44 (0eaa4f2) |
| clock insertion, port to any flop | <= 640 ps | 522.9 ps at SS [462.3], 343.9 ps at FF [315.2] (flat) | R44 (0eaa4f2) |
| clock skew, with 5% OCV | <= 120 ps | 109.4 ps at SS [97.6], 77.3 ps at FF [70.0] (flat) | R44 (0eaa4f2) |
| clock slew at flop clock pins, TT | <= 60 ps | tile 35.1 ps, top 29.6 ps (sign-off) | R44 (0eaa4f2) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R44 (0eaa4f2) |
| SLVT share | <= 35% of cells; at or below release 1.3's | tile 2.7% [11.7%], top 4.5% [14.7%] (routed) | R44 (0eaa4f2) |
| static IR drop, tile | <= 1% | 0.19% on the workload [0.23%] | R44 (0eaa4f2) |
| static IR drop, top | <= 2% | 1.07% on the workload [1.14%], SRAMs at about 7.2 mW each | R44 (0eaa4f2) |
| tile utilization at start | 68% | 68.0% at the floorplan | R44 (0eaa4f2) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R44 (0eaa4f2) |
| router violations | 0 | tile 0, top 0 | R44 (0eaa4f2) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R44 (0eaa4f2) |
| scan chains shift | every chain | 4 tile chains, 16 top chains | R44 (0eaa4f2) |
| coverage, lines and branches | >= 90% | 100% at both levels | R45 (0eaa4f2) |
| mutants caught by the main bench | >= 85% of all, >= 70% of control | tile 29 of 30 (96.7%) and control 19 of 20 (95.0%); top 29 of 30 (96.7%) and control 20 of 20 (100%) | R45 (0eaa4f2) |
| cells | about 333,000 | 347,748 synthesized for the layouts (26,631 a tile, 28,176 top), NUM_TILES = 12; in the layouts 4,536 spares and 648 tie cells, all spares free | R44 (0eaa4f2) |
| CI from a fresh clone | about 30 minutes | 12.3 minutes (736 s), every step passing, both final DEFs equal to R44's | R46 (121ca01) |

## RTL freeze

The RTL is frozen at commit 5e8ca2d, and the outline with it: the tile is
81.216 x 96.660 um (7,850.3 um2) and the top 555.552 x 348.570 um (193,648.8 um2),
from the 68% tile utilization (see the plan, section "RTL freeze"). The locked limits
carry the outline as a die-area goal at each level. A later RTL change needs a reason
from a report, a review or a failing test.

Two changes have been made since, each first as an ECO and then folded into the
sources at the next new layout. ECO 1 (ALU operation 7 becomes the step) was made on
release 1.0's routed tile for release 1.1 and folded at release 1.2 (commit 05f2ce7,
`make eco1-fold-check`). ECO 2 (reserved MODE settings and odd geometry refused) was
made in metal for release 1.3 and folded at release 1.4 (commit 0a4f484, `make
eco2-fold-check`). Release 1.4 changes no RTL for power: its levers are in the layout
flow, and the two RTL levers that the power review found (design review, cases 45
and 46) are left for a later release.

## Registers against release 1.4

`make equiv-release-1.4` proves the registers of the synthesized netlists of both
levels equal to release 1.4's RTL (commit 121ca01), paired one to one by name, beside
the proofs against their own RTL. Release 1.4's RTL is synthesized again with a
word-level reference that names each register as the netlists do, and that reference
is proved equal to release 1.4's RTL first. Each register's data and clock pins and
each clock gate's enable are compared. At commit 757186b this proves 7,335 flip-flops
and 172 clock gates of the tile and 8,975 flip-flops and 236 clock gates of the top,
in about 20 s a level. The generated report `runs/reports/equiv_release14.txt` lists
them.

The decoder's stage 3 strobes moved into the column copies (`write`) and into
`stage_unit_strobe`. They are mapped to release 1.4's `stage_strobe[48]` to
`stage_strobe[63]` by the list below and proved. The registers that cannot be mapped
are left out, and so are the pins that they drive. The list is
`designs/equiv_release14.tsv`, and a change of the RTL that moves a register makes the
target fail until the list follows it.

| level | left out | reason |
|---|---|---|
| isp_tile | `input_data`, `bus_stream`, `bus_address`, `bus_data` | clocked through the new input and bus gates, so they load less often than in release 1.4 |
| isp_tile | pre-adder stage 2 (`bank2`, `near_pair`, `far_pair`) | load through the new stream select, so their data equals release 1.4's only in the cycles in which they load |
| isp_tile | pre-adder stage 3 (`lane_coefficient`, `output_number`), MAC stage 8 (`sample`), ALU stage 9 (`sample_out`), lookup stage 10 (`low_knot`, `high_knot`) | read the mode, coefficients, shifts, operands or knots by a held stream register in place of the stream bit |
| isp_tile | `held_stream` of the pre-adder and MAC, `mac.sample_stream`, `alu.sample_stream_out`, `input_gate`, `bus_gate` | new |
| isp_tile | the clock gates of pre-adder stage 2, ALU stage 9 and MAC stage 8 | unchanged, but they clock only registers that are left out |
| isp_top | the column copies `apply_q`, `stream_q`, `addr_q`, `data_q` and their gates | new. Six copies of `stage_apply[3]` do not pair one to one, and the payload copies load only for their own column |
| isp_top | the SRAM clock gates, and the SRAMs' clock pins | new gates. The clock pins are tied to `clk` in both designs, so the other SRAM pins are compared |
| isp_top | the tiles' `cfg_apply`, `cfg_stream`, `cfg_addr` and `cfg_data` pins | driven by the column copies |

## What is closed and what is open

Release 1.4 has SIGNOFF PASS at both levels from `make signoff` (R44) and from the
release bars (R45), with every project script passing, both power goals met and the
flat-versus-tile difference explained and fixed at its cause. 

Open or thin, each written down where it belongs:

- R44 did not pass in one go. Its first pass stopped at the flow's clock report,
  where the top's branch to the tile pins took 324.5 ps against the plan's old 320 ps
  budget, and the split was drawn again (commit 828c721). Its second pass failed the
  top's setup by 28.8 ps on the configuration bus with the tile's clock leaves at
  70 ps, and the tile went back to 60 ps (commit 0eaa4f2). The third pass, in the
  same clone and build, rebuilt both levels from synthesis of the top and the tile's
  floorplan on and passed. CI's fresh clone (R46) then rebuilt both final DEFs byte for
  byte (sha256 isp_tile fb4407d197ef, isp_top c156e066c3f2), so a clean checkout
  builds the layouts that R44 signed off; a single clean pass of `make signoff` was
  not run again.
- The margins are thinner than release 1.3's, as the power asked: flat setup is
  +1.2 ps inside a tile (the tile's 1 ps aim), the top's sign-off setup +6.2 ps, the
  worst crossbar pair +11.9 ps, and skew 109.4 ps of 120 at SS. The tile's hold
  repairs carry no setup margin, so only the final reading (+1.2 ps) shows the aim
  held (design review, case 47). The top's 10 ps setup margin was kept, not derived
  anew (case 49), and R41's endpoint comparison was not repeated on release 1.4's
  layouts (case 48); flat timing of every copy stands in for it.
- The block's total falls 7.1%, because the SRAMs (114.5 mW, 64.4 mW of it their
  free clock) lie outside both goals (design review, case 44). The two RTL levers
  that the review found, operand isolation at the pre-adder and gates for the
  tile's bus and input registers (cases 45 and 46), are left for a later release.
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, about 7.2 mW, where the
  specification gives 3 mW for IR analysis, so the top's drop is pessimistic (pending
  item lock-sram-power). Every tile copy counts at tile 0's workload power, though
  six copies carry no pixel in the workload, and the activity comes from a simulation
  without cell delays, so glitch power is left out.
- Tile 0's second stream unit is never configured in the workload, so its window and
  coefficient registers keep their start state, and the tile's figure depends on it:
  the sign-off run starts every register at 0, and the project's estimate gives
  8.04 to 9.74 mW for release 1.3's tile from other start states (unknown, random,
  all ones).
- The SRAMs' clock pins run free and draw 64.4 mW of the block; gating them is outside
  both goals and is left for a later release (design review, case 44).
- Paths into and out of the SRAMs rest on the same typical-only model with a 10%
  derate, so their slacks, and the block's Liberty views where an SRAM path sets
  them, are estimates.
- Sign-off's DRC runs the kit's deck on a sample of windows drawn by its seed. The rest
  of the die has not been checked by the deck; the router's own check found no
  violation anywhere.
- The clock-gate inversion mutant still survives at the top: the top's decoder never
  issues a write and an apply in one cycle, so no top-level bench that stays within
  the bench rules can show it (design review, case 16). The tile's main bench misses
  one mutant of all and one of control that the tile's extra benches catch. The
  bench is locked, so they are listed here, not mended.
- CI runs the main bench and the top's mutants, not the tile's extra benches; those
  run in the tile's sign-off within `make signoff`.
- The project's own SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival at the port registers. The hand-off SDC files write that arrival
  in as numbers; they count from the mean, where sign-off counts from the register
  nearest it, so the hand-off's port slacks read better than sign-off's, which the
  SoC's clock margin must cover (see the hand-off note).
- A spare flop taken into use is not scanned unless the ECO links it into a chain,
  which changes that chain's length and polarity in every tile (design review, case
  29).
- Cell counts: the requirements estimate 25,000 cells a tile and 33,000 at the top;
  synthesis gives 26,631 and 28,176. The locked sizes, 50,000 and
  66,000, are ceilings at twice each estimate, and the size check passes against them.
- The equivalence proofs hold scan_en low and leave the scan outputs to the shift
  simulation; the spare flops are free registers of the proofs.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs
three lanes side by side: the sign-off command's lock, design and bench checks at both
levels, with mutants and coverage at the top, the four-state reset run and the
model's known-answer cases; synthesis, the equivalence of each synthesized netlist to
the RTL, the layout of both levels through detailed routing and the equivalence of
each routed netlist to the RTL; then sign-off's layout and timing checks on each
level, the early constraint checks, and the project's own floorplan, SLVT and spare
census checks. It fails on a router violation or negative slack that `tb/pending`
does not list.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | release 1.4: both levels' layouts with views and GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, SLVT share, floorplan, spare census, the abstracts' pins against release 1.1's and the power breakdown; fails at the end if any part failed |
| `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0` | an earlier release from its commit, in `build/release-NAME/` |
| `make eco1-fold-check`, `make eco2-fold-check` | the commit that folded each ECO against the release before it with the ECO's patches applied |
| `make power-estimate POWER_STAGE=4_clock` | a layout stage's power on the workload at TT, from a simulation of its netlist (`POWER_LEVEL=isp_top` with `POWER_TILE_MW` for the top) |
| `make power-breakdown` | each level's sign-off power by group, kind, unit and flavour, and the clock gates' duty, into `runs/reports/` |
| `make spare-census` | the spare islands of both final layouts against the plan, all free, into `runs/reports/spare_census.txt` |
| `make abstract-check` | both abstracts' size and pins against release 1.1's lists in `runs/reports/release-1.1/` |
| `make model-test` | the reference model's known-answer cases |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make equiv-release-1.4` | proves the registers of both synthesized netlists equal to release 1.4's RTL, paired by name, and writes `runs/reports/equiv_release14.txt` |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes and writes the crossbar pair and insertion reports to `runs/reports/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and self-contained SDC files by mode, with both reports, the spare census and the hand-off note, in `build/handoff/` |
| `make handoff-check` | reads the hand-off back: each level's LEF and Liberty timed in a small wrapper with the hand-off SDC at each corner, the GDS against the LEF's size and pins, the SDC without the sign-off command |
| `make tile-picture`, `make top-picture` | the placed tile, the final tile with its spare islands highlighted, and the routed top |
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
| `doc/` | the plan (specification, floorplan, clocking, power, spare cells), the interface note, integration notes, the hand-off note, the design review |
| `rtl/` | SystemVerilog, one module per file: `tile/`, `top/`, and the wrappers in `common/` |
| `model/` | the bit-exact reference model and its known-answer test |
| `eco/` | the patches of ECO 1 (release 1.1) and ECO 2 (release 1.3), both now folded into the sources |
| `tb/` | the locked testbench: the top-level bench, the tile's tag and write-with-apply benches, the four-state reset and scan shift benches, own simulation models, and the pending list |
| `tests/faults/` | the sign-off faults of the main configurations |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement with the spare islands, clock, routing and the final stage per level |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the reports |
| `tools/` | everything that names the team's tools |
