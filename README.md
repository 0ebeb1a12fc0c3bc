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

The routed top of release 1.5 (run R52, commit a3b9b2e, the layout that R53 built
again), 555.6 x 348.6 um, wires on M5 to M7: tiles north and south, the spine with
the SRAM pairs west and east of the crossbar.

## Release 1.5

Release 1.5 is commit 0470b91. Its sources and flow are those of commit 0442351, which
one `make signoff` from a fresh clone signed off at both levels, with every project
script passing, in one pass with no fix between (run R53); the release bars (`signoff
run --release`) passed at both levels (R54). The commits after 0442351 change records
and documents only. `make handoff` built release 1.5 at 0470b91 and its read-back
passed (R54), and CI from a fresh clone passed there in 15.6 minutes (R55). The pass
before, R52 at commit a3b9b2e, also passed, but the tile's IR feeds that sign-off
reads had been written from an earlier layout; a new check found them stale, they
were written anew, and the whole pass ran again (R53). Release 1.4 was rebuilt once
from its commit by `make release-1.4`, and both final DEFs equal R44's (R48).

It is a new layout of both levels, with release 1.3's function, release 1.1's pins,
the locked outline and the locked bench, built to draw less power. Its RTL changes are
the plan's levers (plan, section "Power", "Release 1.5 levers"), each taken for a line
of release 1.4's power report or, for lever 10, for a failing path:

- Each line-buffer SRAM is clocked through a clock gate enabled by its registered chip
  enable, so that it sees an edge only for an access (lever 9, commit d48dfad). Its free
  clock had drawn 64.4 mW of release 1.4's 221.8 mW.
- The tile's 80 input data and 25 bus flip-flops load through clock gates, only with a
  valid link pixel or a bus write or apply (lever 7), and the pre-adder's stream select
  follows the stream bit only with a valid centre (lever 8, both commit a302162). The
  MAC's rounding, the ALU and the lookup take the stream of the samples that they hold
  from a register, in place of a stream bit that changes in every cycle (lever 11,
  commit c11f7a2).
- The configuration bus's last stage toward the tiles is kept once for each tile
  column, between its two tiles (lever 10, commit 1e47529). As one register it reached
  the far tiles through about 19 repeaters and missed setup at SS by 28.8 ps in R44's
  second pass. Latency and the order of writes and the apply are unchanged.

The flow changes with it. The tile's hold repair keeps its setup margin, and the final
stage of both levels stops under its setup margin or its hold floor (design review,
case 47). The top's margins are derived from a comparison of the flow's, sign-off's and
flat timing at every endpoint (`make endpoint-compare`): 20 ps of setup and a 12 ps
hold floor, where R53 derives 19 and 10 (cases 48 and 49). The tile's tree builder
takes a skew limit of 40 ps inside its share, which took its buffers from 786 to 419
(R50). The SRAM gates' clock pins hang on the register tree three levels above the
leaf, as the SRAMs did.

Power on the workload at TT, by sign-off, counted as release 1.4 counts it (release
1.4: run R44; release 1.5: run R53):

| figure | release 1.4 | release 1.5 | change | goal |
|---|---|---|---|---|
| tile, `power_mw` | 7.564 mW | 6.094 mW | -19.4% | at most 7.19 mW |
| block, `power_mw` | 221.81 mW | 140.81 mW | -36.5% | at most 177.4 mW |
| SRAMs, Liberty part | 66.53 mW | 3.74 mW | | reported |
| SRAMs, the locked 3 mW each | 48.00 mW | 48.00 mW | | reported |
| top's own logic, `power_mw - macro_power_mw` | 16.51 mW | 15.94 mW | -3.5% | reported |
| tile clock network (tree, gates, flop clock pins) | 4.347 mW | 4.080 mW | | |
| static IR drop, tile / top | 0.19% / 1.07% | 0.17% / 0.69% | | at most 1% / 2% |
| SLVT share, tile / top | 2.7% / 4.5% | 3.2% / 3.2% | | at most 35% |

Both goals stand in each level's own sign-off configuration. The breakdown by group
and unit of both releases, with each lever's share, is in the run record of R52,
whose layouts R53 built again byte for byte
([runs/r52_release15_signoff.rst](runs/r52_release15_signoff.rst)), the reports in
`runs/reports/power_*.txt` (release 1.5) and `runs/reports/release-1.4/` (release
1.4), and each lever's trial against its estimate, failed trials included, in
[runs/r50_release15_lever_trials.rst](runs/r50_release15_lever_trials.rst). The
project's estimate of that final tile reads 6.154 mW with every register starting
at 0 and 6.128 mW starting at 1, so the unconfigured second stream unit of tile copy
0 moves the tile's figure by 0.026 mW (0.4%).

The new gates are held by assertions bound into the RTL from `checks/` and run with
the main bench (`make gate-checks`, 12 of 12 runs), each seen to fail on a fault of
its own in both levels' sign-off, and by a proof that a gate passes every edge in scan
shift ([checks/README.rst](checks/README.rst)). The registers that did not change are
proved equal to release 1.4's RTL (`make equiv-release-1.4`, below).

What the SoC must redo is in the integration notes: every mask and every view of both
levels, nothing at the pins ([doc/integration.rst](doc/integration.rst)).

## Earlier releases

Each earlier release is built from its own commit by one command, which checks the
commit out as a git worktree in `build/release-NAME/src` and runs that commit's own
`make signoff`, `make handoff` and `make handoff-check` there, with the verdicts in
`build/release-NAME/verdicts.txt`:

| release | commit | signed off by | command |
|---|---|---|---|
| 1.4 | 121ca01 | R44, release bars R45; rebuilt by R48 with the same final DEFs | `make release-1.4` |
| 1.3 | f350e67 | R38, release bars R38; rebuilt by R40 with the same final DEFs | `make release-1.3` |
| 1.2 | d396e3a | R30, release bars R31 | `make release-1.2` |
| 1.1 | 75e8204 | R24, release bars R25; rebuilt by R28 | `make release-1.1` |
| 1.0 | d1a4281 | R20, again R27; rebuilt by R37 | `make release-1.0` |

Release 1.4 is a new layout of both levels with release 1.3's function, built to draw
less power without an RTL change: ECO 2 folded into the sources (commit 0a4f484,
`make eco2-fold-check`), clock trees of x4 to x12 buffers with the leaves aimed at
60 ps, repair that gives spare slack back as smaller cells, and the layout stages,
views and flat timing calculating delays one input at a time, as sign-off does, so
that the tile's setup margin is 1 ps (run R41,
[runs/r41_flat_versus_tile.rst](runs/r41_flat_versus_tile.rst)). Its reports are in
`runs/reports/release-1.4`. Release 1.3 is release 1.2's layout with ECO 2 made in
metal alone: a tile MODE write with a reserved window or MAC setting, and an odd WIDTH
or HEIGHT, are refused ([eco/eco2](eco/eco2/README.rst)); its reports are in
`runs/reports/release-1.3`. Release 1.2 is a new layout of both levels with ECO 1
folded into the sources and spare islands in the base layers of both. Release 1.1 is
release 1.0 with ECO 1, a scripted functional ECO of 122 cells on release 1.0's
routed tile ([eco/eco1](eco/eco1/README.rst)). Release 1.0 is the first signed-off
layout of both levels. In the release folders that these commands build, the sign-off
command's lock check is not applicable, as no locked limits stand beside the checkout
there.

## Targets and results

Every figure is from run R53 at commit 0442351 (release 1.5) unless another run is
named; release 1.4's figure (R44) is given in brackets where it differs. Timing is
sign-off's at each level, where the top reads the tile's timing views, and the
project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` (R53) | R53 (0442351) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with `--release` (R53) | R53 (0442351) |
| power goal, tile | at most 7.19 mW (5% under release 1.4) | 6.094 mW [7.564] | R53 (0442351) |
| power goal, block | at most 177.4 mW (20% under release 1.4) | 140.81 mW [221.81]; top's own logic 15.94 mW [16.51], SRAMs' Liberty part 3.74 mW [66.53] | R53 (0442351) |
| function | release 1.3's | the locked bench passes (twelve runs, the workload, the four-state reset run); both routed netlists proved equal to the RTL with scan_en low; the registers that did not change proved equal to release 1.4's RTL; the gate assertions pass all twelve runs, and each fails on its fault | R53 (0442351) |
| pins against release 1.1 | equal, so the SoC sees no change | both abstracts: same size and pin shapes in the same order (272 tile, 951 top) | R53 (0442351) |
| spares | the plan's islands, all free | tile 336 of 336, top 504 of 504 free; reach 16.2 and 51.1 um | R53 (0442351) |
| setup at SS, 667 ps, 5% OCV, 20 ps | slack >= 0; flat >= 0 with the derived margins | tile +7.9 ps [+3.3], top +36.1 ps [+6.2] (sign-off); block +3.2 ps [+1.2] (flat, inside a tile) | R53 (0442351) |
| hold at FF, 8 ps | slack >= 0 | tile +9.6 ps [+7.3], top +14.3 ps [+9.0] (sign-off); block +9.7 ps [+8.1] (flat) | R53 (0442351) |
| every crossbar pair, 256 | slack >= 0 | worst setup +38.6 ps at SS [+11.9], worst hold +52.6 ps at FF [+29.5] (flat) | R53 (0442351) |
| clock insertion inside a tile | <= 380 ps | 191.0 ps at SS [200.4], 118.7 ps at FF [126.1] (flat) | R53 (0442351) |
| clock insertion, port to any flop | <= 640 ps | 471.1 ps at SS [522.9], 309.5 ps at FF [343.9] (flat) | R53 (0442351) |
| clock skew, with 5% OCV | <= 120 ps | 87.6 ps at SS [109.4], 63.2 ps at FF [77.3] (flat) | R53 (0442351) |
| clock slew at flop clock pins, TT | <= 60 ps | tile 38.4 ps [35.1], top 28.8 ps [29.6] (sign-off) | R53 (0442351) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench) | R53 (0442351) |
| SLVT share | <= 35% of cells | tile 3.2% [2.7%], top 3.2% [4.5%] (routed) | R53 (0442351) |
| static IR drop, tile | <= 1% | 0.17% on the workload [0.19%], feeds at the worst position of the top's straps for this layout (0.18% with the feeds of an earlier layout, R52) | R53 (0442351) |
| static IR drop, top | <= 2% | 0.69% on the workload [1.07%], SRAMs at their Liberty power plus 3 mW each | R53 (0442351) |
| tile utilization at start | 68% | 68.7% at the floorplan [68.0%], inside the floorplan check's 68 +/- 1 | R53 (0442351) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R53 (0442351) |
| router violations | 0 | tile 0, top 0 | R53 (0442351) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R53 (0442351) |
| scan chains shift | every chain | 4 tile chains, 16 top chains | R53 (0442351) |
| coverage, lines and branches | >= 90%; at or above release 1.4's | 100% at both levels | R53 (0442351) |
| mutants caught by the main bench | >= 85% of all, >= 70% of control; at or above release 1.4's | tile 29 of 30 (96.7%) and control 19 of 20 (95.0%), as release 1.4; top 28 of 30 (93.3%) [29 of 30], a miss, and control 20 of 20 (100%) | R53 (0442351) |
| cells | about 333,000 | 354,256 synthesized for the layouts (27,194 a tile, 27,928 top), NUM_TILES = 12; in the layouts 4,536 spares and 648 tie cells, all spares free | R53 (0442351) |
| CI from a fresh clone | about 30 minutes | 15.6 minutes (936 s), every step passing, both final DEFs equal to R53's | R55 (0470b91) |

## RTL freeze

The RTL is frozen at commit 5e8ca2d, and the outline with it: the tile is
81.216 x 96.660 um (7,850.3 um2) and the top 555.552 x 348.570 um (193,648.8 um2),
from the 68% tile utilization (see the plan, section "RTL freeze"). The locked limits
carry the outline as a die-area goal at each level. A later RTL change needs a reason
from a report, a review or a failing test.

ECO 1 (ALU operation 7 becomes the step) was made on release 1.0's routed tile for
release 1.1 and folded at release 1.2 (commit 05f2ce7, `make eco1-fold-check`). ECO 2
(reserved MODE settings and odd geometry refused) was made in metal for release 1.3
and folded at release 1.4 (commit 0a4f484, `make eco2-fold-check`). Release 1.4 changed
no RTL for power. Release 1.5's RTL changes are the five levers above, each with the
line of release 1.4's power report, or for lever 10 the failing path of R44's second
pass, that called for it (plan, section "Release 1.5 levers"). None changes a port,
an output of the locked bench's runs, or the latency of a stream or of the
configuration bus.

## Registers against release 1.4

`make equiv-release-1.4` proves the registers of the synthesized netlists of both
levels equal to release 1.4's RTL (commit 121ca01), paired one to one by name, beside
the proofs against their own RTL. Release 1.4's RTL is synthesized again with a
word-level reference that names each register as the netlists do, and that reference
is proved equal to release 1.4's RTL first. Each register's data and clock pins and
each clock gate's enable are compared. At commit 0442351 (run R53) this proves 7,335
flip-flops and 172 clock gates of the tile and 8,975 flip-flops and 236 clock gates of
the top, in about 20 s a level, and leaves out 684 flip-flops and clock gates of the
tile and 178 of the top. The generated report `runs/reports/equiv_release14.txt` lists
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

## Registers against release 1.5

`make equiv-release-1.5` makes the same proof against release 1.5's RTL (commit
0470b91), with its own list, `designs/equiv_release15.tsv`, and writes the generated
report `runs/reports/equiv_release15.txt`. `make signoff` runs it in place of `make
equiv-release-1.4`, which still runs by its own command. The RTL has not changed since
release 1.5, so the list names nothing. Run at commit 69911eb on the synthesized
netlists of that commit, the proof pairs every register: 8,014 flip-flops and 177
clock gates of the tile and 9,131 flip-flops and 258 clock gates of the top, in about
20 s a level. A register that a later change retimes, moves or loads otherwise must
be listed with its reason, as in release 1.4's list. In a scratch copy whose ALU took
its operands by the free stream bit, the tile's proof failed on the 48 data pins of
`alu.sample_out` (not equivalent, exit 1), and passed once the list left that
register out.

## What is closed and what is open

Release 1.5 has SIGNOFF PASS at both levels from one `make signoff` in a fresh clone
(R53) and from the release bars (R54), with every project script passing, its
hand-off built and read back (R54), CI passing from a fresh clone (R55) and both
power goals met: the tile at 6.094 mW against 7.19, the block at 140.81 mW against
177.4. The configuration bus is fixed at its cause by the column copies of its last
stage, and design review cases 44 to 49 and 55 to 61 are closed, each with its cover
(design review, the table of release 1.5's cases).

Open or thin, each written down where it belongs:

- The top's mutants fall one short of release 1.4's: 28 of 30 caught by the main bench
  against 29. The new survivor inverts bit 0 of tile 11's stream-0 window shape. It
  changes that tile's sums, but the configuration of the bench's runs masks them at
  the ALU's maximum and the output format, so no output differs. The assertion
  `centre_shape` in `checks/` catches it (it fails four of the twelve runs with the
  bit forced), but sign-off's campaign runs the locked bench without the checks, so
  the figure stays 28 of 30. The clock-gate inversion mutant survives at the top as
  in every release (design review, case 16), and the tile's main bench misses one
  mutant that its extra benches catch. The bench is locked, so they are listed here,
  not mended.
- Sign-off's design check refuses a `bind` in the bench, so the gate assertions run
  outside sign-off's bench: by `make gate-checks` (in `make signoff` and CI) and by
  the `[[fault]]` entries of both configurations, which require each fault to fail
  the bench with its assertion. Sign-off's gate-level runs and mutants go without them.
- The MAC's rounding select is not held by an assertion: the checks hold its stream
  register, and a shift and mode taken back to the free stream bit give the same
  results and pass all 12 runs of `make gate-checks` (`checks/README.rst`, section
  "Not covered"). The selects of the
  ALU and the lookup are held in every cycle by `alu_select` and `lookup_select`, each
  seen to fail on its fault. The checks do not run on the gate-level netlists.
- Scan shift through the new gates rests on a k-induction proof of one register behind
  the bench's model of the kit's gate (`checks/formal`, run by `make formal` in `make
  signoff` and CI), and on `make scan-shift`, which shifts every chain of the routed
  netlists. The proof holds for the bench's model of the cell, not for the kit's own
  model, which the proof can't read.
- The pre-adder's select mux can glitch when the stream bit and a centre's valid
  change on the same edge. Power comes from a simulation without cell delays, so no
  figure counts glitch power.
- The top's setup margin of 20 ps covers up to 18.94 ps by which the flow reads a
  crossbar path better than sign-off (R53, `runs/reports/endpoint_compare.txt`). R56
  found the cause in the router's own extraction (15.2 ps of capacitance and 3.8 ps
  of vias on the worst path), not in the tile's view. The flow now extracts as
  sign-off does and reads its constraints after the wires, and on R52's layouts it
  then reads within 0.27 ps of sign-off at both levels' setup and within 0.82 ps in
  hold ([runs/r56_router_versus_signoff.rst](runs/r56_router_versus_signoff.rst)).
  Release 1.5's layouts were built before that fix, and the margins stay at 20 and
  12 ps until the first layouts at 625 ps are compared. R56 proposes 3 ps of setup and
  a 3 ps hold floor for the top from that comparison. The top's output ports read up
  to 58 ps worse in the flow than in sign-off, and that was not taken apart.
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, where the specification gives
  3 mW for IR analysis (pending item lock-sram-power). Every tile copy counts at tile
  0's workload power, though six copies carry no pixel in the workload, so a gate for
  unmapped tiles would not show in sign-off's figure and was not taken. Tile 0's
  second stream unit is never configured in the workload; its start state moves the
  project's estimate by 0.026 mW (0.4%) (R52's layout, which R53 built again).
- The tile's IR feeds sit where the project's vectorless grid analysis finds the
  worst position of the top's M7 straps. Sign-off, on the workload, read 0.17% there
  (R53) and 0.18% at the position that an earlier layout gave (R52); the other two
  positions were not read by sign-off. All lie far under the 1% limit.
- Paths into and out of the SRAMs rest on the same typical-only model with a 10%
  derate, so their slacks, and the block's Liberty views where an SRAM path sets
  them, are estimates. The SRAM gate adds its delay to the SRAM clock, and hold repair
  covers the SRAMs' 50 ps of hold on that model.
- Not taken: narrowing the last shared bus stage's payload gate (case 62), gates for
  the top's one-cycle qualifiers and counters, and a tile-wide gate for unmapped tiles
  (plan, section "Release 1.5 levers").
- `make equiv-release-1.4` leaves out the registers that the levers changed (table
  above); the bench and the gate assertions cover those.
- Sign-off's DRC runs the kit's deck on a sample of windows drawn by its seed. The rest
  of the die has not been checked by the deck; the router's own check found no
  violation anywhere.
- The project's own SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival at the port registers. The hand-off SDC files write that arrival
  in as numbers; they count from the mean, where sign-off counts from the register
  nearest it, so the hand-off's port slacks read better than sign-off's, which the
  SoC's clock margin must cover (see the hand-off note).
- A spare flop taken into use is not scanned unless the ECO links it into a chain,
  which changes that chain's length and polarity in every tile (design review, case
  29).
- Cell counts: the requirements estimate 25,000 cells a tile and 33,000 at the top;
  synthesis gives 27,194 and 27,928. The locked sizes, 50,000 and 66,000, are
  ceilings at twice each estimate, and the size check passes against them.
- The equivalence proofs hold scan_en low and leave the scan outputs to the shift
  simulation; the spare flops are free registers of the proofs.
- CI runs the main bench, the gate assertions and the top's mutants, not the tile's
  extra benches or the fault check; those run in the sign-off within `make signoff`.

## Using it

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs
three lanes side by side: the sign-off command's lock, design and bench checks at both
levels, with mutants and coverage at the top, the four-state reset run, the bench with
the gate assertions of `checks/`, the scan-shift proof and the model's known-answer cases; synthesis, the equivalence of each synthesized netlist to
the RTL, the layout of both levels through detailed routing and the equivalence of
each routed netlist to the RTL; then sign-off's layout and timing checks on each
level, the early constraint checks, and the project's own floorplan, SLVT, spare
census and power sources checks. It fails on a router violation or negative slack that `tb/pending`
does not list.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | release 1.5: both levels' layouts with views and GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports, four-state reset, the bench with the gate assertions, the scan-shift proof, SLVT share, floorplan, spare census, each level's power sources against its final layout, the abstracts' pins against release 1.1's, the power breakdown, the endpoint comparison and the registers against release 1.5's RTL; fails at the end if any part failed |
| `make release-1.4`, `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0` | an earlier release from its commit, in `build/release-NAME/` |
| `make eco1-fold-check`, `make eco2-fold-check` | the commit that folded each ECO against the release before it with the ECO's patches applied |
| `make power-estimate POWER_STAGE=4_clock` | a layout stage's power on the workload at TT, from a simulation of its netlist (`POWER_LEVEL=isp_top` with `POWER_TILE_MW` for the top) |
| `make power-breakdown` | each level's sign-off power by group, kind, unit and flavour, and the clock gates' duty, into `runs/reports/` |
| `make spare-census` | the spare islands of both final layouts against the plan, all free, into `runs/reports/spare_census.txt` |
| `make power-sources-check` | each level's committed power sources, which sign-off reads, against those that its grid analysis writes from the final layout (`make tile-power-sources` and `make top-ir` write them anew) |
| `make abstract-check` | both abstracts' size and pins against release 1.1's lists in `runs/reports/release-1.1/` |
| `make model-test` | the reference model's known-answer cases |
| `make gate-checks` | the main bench's twelve runs with the clock-gate and select assertions of `checks/` bound into the RTL |
| `make formal` | the scan-shift proof of the clock gate in `checks/formal`, into `build/formal`; passes only on a proof by k-induction with the broken cell's task failing |
| `make endpoint-compare` | each level's final endpoints as the flow, sign-off and flat timing read them, at SS and FF in both modes; fails where a derived margin exceeds the flow's; writes `runs/reports/endpoint_compare.txt` |
| `make equiv-final` | proves each level's routed, scan-stitched netlist equal to the RTL |
| `make equiv-release-1.4` | proves the registers of both synthesized netlists equal to release 1.4's RTL, paired by name, and writes `runs/reports/equiv_release14.txt` |
| `make equiv-release-1.5` | the same against release 1.5's RTL, with `designs/equiv_release15.tsv`, and writes `runs/reports/equiv_release15.txt` |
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
  Yosys with `sby` and the Yices solver (the scan-shift proof),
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
| `checks/` | assertions on release 1.5's clock gates and selects, bound into the RTL for the bench runs and named by the faults of both configurations, and the scan-shift proof of the gate |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement with the spare islands, clock, routing and the final stage per level |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the reports |
| `tools/` | everything that names the team's tools |
