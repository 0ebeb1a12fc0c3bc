# Lyskamm-ISP

Lyskamm-ISP is the dual-stream image stream processor of a camera SoC, hardened as one
ASAP7 macro at 1.6 GHz (625 ps), and at 1.5 GHz (667 ps) from the same layout. Two raw
Bayer streams enter on the west edge as AXI4-Stream, run through a chain of
stage-element tiles that the in-band configuration maps onto a central 16 x 16
crossbar, and leave on the east edge as 48-bit RGB. Each stream moves one pixel every
two cycles, 800 Mpixel/s at 1.6 GHz. The block has two levels: `isp_tile`, a hardened
partition placed twelve times (window, nine-lane multiply-accumulate, pixel ALU,
33-knot lookup, two contexts), and `isp_top`, which holds the tiles, the crossbar, two
line-buffer channels with sixteen 256x128 SRAMs, the stream stages and the
configuration decoder.

<img src="doc/images/isp_top_routed.png" width="420" alt="Routed isp_top: twelve tiles in two rows around the spine">

The routed top of release 1.7 (run R66, commit 67a0883), 555.6 x 348.6 um, wires on M5
to M7: tiles north and south, the spine with the SRAM pairs west and east of the
crossbar.

## Release 1.7

Release 1.7 is commit 73c11fe: release 1.6 with three mends, at 625 ps. Its sources
and flow are those of commit 67a0883, which `make signoff` in a fresh clone signed off at both
levels, with every project script passing (run R66); the release bars (`signoff run
--release`) passed at both levels on R66's build, and `make handoff` built both grades
and read them back at 73c11fe (R67). CI from a fresh clone at 73c11fe passed in 16.9
minutes (R68). The commits after 67a0883 change records, documents and comments of
the sign-off configuration only. The pass before, R65 at commit 341b967, failed at the top:
the bench had fifteen runs where sign-off allows twelve, and the scan shift test
failed on the scan-stitched netlist (the run record has both causes and fixes).

- A tile packet that names register 128 or 129, or runs on past the knots into them,
  is ignored: the decoder strobes a tile for its own unit only below register 128.
  Geometry still reaches every tile from unit 48 as 128 + register.
- A binding that a channel refuses again at every apply holds `err_format` high in
  every cycle: the error registers delay each stream's clear by two cycles, to the
  cycle of the channel's refusal, and keep every set of those two cycles.
- The assertions of `checks/` leave out every cycle whose compared edges had
  `scan_en` high, and the slot assertions of the tile, the line buffer and the output
  stage stop with `scan_en` and wait for the reset after a shift. These feed no
  layout.

Each mend has a test in the top-level bench that failed on release 1.6's sources:
`tile_high_registers`, `refusal_flag` and `scan_reset` (the last with the checks
bound in), which run after the reset test in its run. Three faults of the top's sign-off configuration take each mend
back and must fail (`tests/faults/*_taken_back.patch`). The testbench's top-level
files (`tb/isp_tb.sv`, `tb/isp_tb_tests.svh`, `tb/isp_tb_pkg.sv`) are open for these
tests; the rest of `tb/` stays locked.

The tile's final layout is byte for byte release 1.6's (final DEF sha256
b544fca131ff), since its mend is in an assertion that synthesis drops. The
top is a new layout. Release 1.6 (R61) against release 1.7 (R66), each by sign-off
unless flat:

| figure | release 1.6 | release 1.7 | goal |
|---|---|---|---|
| setup at SS, tile / top | +3.7 / +5.5 ps | +3.7 / +9.7 ps | >= 0 |
| hold at FF, tile / top | +7.5 / +10.3 ps | +7.5 / +9.5 ps | >= 0 |
| flat setup / hold, block | +3.6 / +7.5 ps | +3.6 / +7.5 ps | >= 0 |
| worst crossbar pair, setup SS / hold FF (flat) | +9.3 / +46.4 ps | +11.1 / +46.4 ps | >= 0 |
| power, block | 146.50 mW | 147.62 mW | at most 177.4 mW |
| power, top's own logic | 16.97 mW | 18.09 mW | reported |
| clock insertion, port to any flop, SS (flat) | 515.1 ps | 500.9 ps | at most 640 ps |
| clock skew, SS (flat) | 99.7 ps | 104.3 ps | at most 120 ps |
| static IR drop, top | 0.90% | 1.53% | at most 2% |
| SLVT share, top | 4.1% | 7.2% | at most 35% |
| cells synthesized, top | 27,909 | 27,968 | reported |

The top's clock tree ahead of the gates has 381 cells against 286, which draws
0.86 mW more and moves the insertion and skew. The worst static drop sits at one
clock leaf buffer at the end of the short rows between channel 1's two slot-0 SRAMs,
1 mV below its neighbours (integration notes, section "Release 1.7"). What the SoC
must redo is the top's masks and views, nothing at the pins
([doc/integration.rst](doc/integration.rst)).

## Earlier releases

Each earlier release is built from its own commit by one command, which checks the
commit out as a git worktree in `build/release-NAME/src` and runs that commit's own
`make signoff`, `make handoff` and `make handoff-check` there, with the verdicts in
`build/release-NAME/verdicts.txt`:

| release | commit | signed off by | command |
|---|---|---|---|
| 1.6 | 234eac5 | R61, release bars R62 | `make release-1.6` |
| 1.5 | 0470b91 | R53, release bars R54; rebuilt by R63 with the same final DEFs | `make release-1.5` |
| 1.4 | 121ca01 | R44, release bars R45; rebuilt by R48 with the same final DEFs | `make release-1.4` |
| 1.3 | f350e67 | R38, release bars R38; rebuilt by R40 with the same final DEFs | `make release-1.3` |
| 1.2 | d396e3a | R30, release bars R31 | `make release-1.2` |
| 1.1 | 75e8204 | R24, release bars R25; rebuilt by R28 | `make release-1.1` |
| 1.0 | d1a4281 | R20, again R27; rebuilt by R37 | `make release-1.0` |

Release 1.6 is the 1.6 GHz grade: a new layout of both levels at 625 ps with release
1.5's function and RTL, where the top's repair may trade area for period, the tile
is synthesized at high effort, and the layouts extract their wires as sign-off does,
with margins derived from its first layouts (plan, section "Release 1.6 at 625 ps").
Its hand-off carries the constraints of both grades (`LEVEL_func.sdc` at 625 ps,
`LEVEL_func667.sdc` at 667 ps). It drew 6.473 mW a tile and 146.50 mW for the block
(R61); its reports are in `runs/reports/release-1.6`.

Release 1.5 is a new layout of both levels with release 1.3's function, built to draw
less power: each line-buffer SRAM is clocked through a gate enabled by its chip
enable (lever 9), the tile's input and bus registers load through gates (lever 7),
the operand selects of the pre-adder, the MAC's rounding, the ALU and the lookup are
held between loads (levers 8 and 11), and the configuration bus's last stage is kept
once for each tile column (lever 10). It drew 6.094 mW a tile and 140.81 mW for the
block at 667 ps (R53), against release 1.4's 7.564 and 221.81 mW; its reports are in
`runs/reports/release-1.5`, and its power by group and unit in
[runs/r52_release15_signoff.rst](runs/r52_release15_signoff.rst). Release 1.4 is a new
layout of both levels with release 1.3's function, built to draw less power without
an RTL change: ECO 2 folded into the sources (commit 0a4f484,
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

Every figure is from run R66 at commit 67a0883 (release 1.7, 625 ps) unless another
run is named; release 1.6's figure (R61) is given in brackets where it differs.
Timing is sign-off's at each level, where the top reads the tile's timing views, and
the project's flat timing of both levels together (every tile copy on its own
parasitics); the flat figures are the block's. Paths into and out of the SRAMs and
their power rest on a typical-only model with a derate, so they are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | R66 (67a0883), R67 |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with `--release` | R66 (67a0883), R67 |
| period, functional | at most 625 ps (release 1.6's goal) | 625 ps at both levels; the hand-off's read-back times the same views at 667 ps too | R66 (67a0883), R67 |
| power, tile | at most 7.19 mW (release 1.5's goal, the budget) | 6.473 mW | R66 (67a0883) |
| power, block | at most 177.4 mW (release 1.5's goal, the budget) | 147.62 mW [146.50]; top's own logic 18.09 mW [16.97], SRAMs' Liberty part 3.85 mW | R66 (67a0883) |
| function | release 1.6's, with release 1.7's three mends | the bench passes (twelve runs, the workload, the four-state reset run); both routed netlists proved equal to the RTL with scan_en low; every register of both netlists proved equal to release 1.6's RTL but the 28 of the top that the mends change; the gate and select assertions pass all twelve runs, and each fails on its fault; each mend taken back fails; the scan-shift proof holds | R66 (67a0883) |
| pins against release 1.1 | equal, so the SoC sees no change | both abstracts: same size and pin shapes in the same order (272 tile, 951 top) | R66 (67a0883) |
| spares | the plan's islands, all free | tile 336 of 336, top 504 of 504 free; reach 16.1 and 51.1 um | R66 (67a0883) |
| setup at SS, 625 ps, 5% OCV, 20 ps | slack >= 0; flat >= 0 with the derived margins | tile +3.7 ps, top +9.7 ps [+5.5] (sign-off); block +3.6 ps (flat, inside a tile), +11.1 ps at the top [+9.3] | R66 (67a0883) |
| hold at FF, 8 ps | slack >= 0 | tile +7.5 ps, top +9.5 ps [+10.3] (sign-off); block +7.5 ps (flat) | R66 (67a0883) |
| margins, flow against flat and sign-off | derived from the layouts, at SS and FF in both modes | largest shortfalls 0.21 / 0.12 ps in the tile, 0.21 / 1.52 ps at the top (setup / hold), under margins of 2 / 2 and 4 / 3 ps | R66 (67a0883), R59 |
| every crossbar pair, 256 | slack >= 0 | worst setup +11.1 ps at SS [+9.3], worst hold +46.4 ps at FF (flat) | R66 (67a0883) |
| clock insertion inside a tile | <= 380 ps | 196.9 ps at SS [196.2], 126.2 ps at FF [125.4] (flat) | R66 (67a0883) |
| clock insertion, port to any flop | <= 640 ps | 500.9 ps at SS [515.1], 331.3 ps at FF [342.1] (flat) | R66 (67a0883) |
| clock skew, with 5% OCV | <= 120 ps | 104.3 ps at SS [99.7], 70.2 ps at FF [71.9] (flat) | R66 (67a0883) |
| clock slew at flop clock pins, TT | <= 60 ps | tile 43.1 ps, top 32.1 ps [30.5] (sign-off) | R66 (67a0883) |
| stream throughput | <= 2.0 cycles a pixel | 2.000 (workload run of the bench), 800 Mpixel/s a stream | R66 (67a0883) |
| SLVT share | <= 35% of cells | tile 3.0%, top 7.2% [4.1%] (routed) | R66 (67a0883) |
| static IR drop, tile | <= 1% | 0.15% on the workload, feeds at the worst position of the top's straps for this layout | R66 (67a0883) |
| static IR drop, top | <= 2% | 1.53% on the workload [0.90%], SRAMs at their Liberty power plus 3 mW each | R66 (67a0883) |
| tile utilization at start | 68% | 68.5% at the floorplan, inside the floorplan check's 68 +/- 1 | R66 (67a0883) |
| channels between tiles | <= 12 um | 11.664 um | R20 (d1a4281) |
| outline | about 1.6:1; locked die area | 555.552 x 348.570 um, 1.59:1; tile 7,850.3 um2 (at most 7,850.5), top 193,648.8 um2 (at most 193,649.0) | R66 (67a0883) |
| router violations | 0 | tile 0, top 0 | R66 (67a0883) |
| DRC and LVS | no error beyond a stock block's | both pass; DRC on 36 of 90 tile windows and 392 of 1,960 top windows | R66 (67a0883) |
| scan chains shift | every chain | 4 tile chains, 16 top chains | R66 (67a0883) |
| coverage, lines and branches | >= 90% | top 100%; tile 99.5% of lines and 99.3% of branches [100%], short by the branch that clears the slot assertion's qualifier with scan_en, which the tile's own benches never raise | R66 (67a0883) |
| mutants caught by the main bench | >= 85% of all, >= 70% of control; at or above release 1.6's | tile 29 of 30 (96.7%, 30 of 30 with its extra benches) and control 19 of 20 (95.0%); top 28 of 30 (93.3%) and control 20 of 20, as release 1.6 | R66 (67a0883) |
| cells | about 333,000 | 350,720 synthesized for the layouts (26,896 a tile, 27,968 top [27,909]), NUM_TILES = 12 | R66 (67a0883) |
| CI from a fresh clone | about 30 minutes | 16.9 minutes (1,016 s), 23 steps passing, both final DEFs equal to R66's [18.8] | R68 (73c11fe) |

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
no RTL for power. Release 1.5's RTL changes are its five levers, each with the line
of release 1.4's power report, or for lever 10 the failing path of R44's second pass,
that called for it (plan, section "Release 1.5 levers"). None changes a port, an
output of release 1.4's bench runs, or the latency of a stream or of the configuration
bus. Release 1.6 changes no RTL: its trial at 625 ps found no path that called for
retiming (plan, section "Release 1.6 at 625 ps"). Release 1.7's RTL changes are its
three mends, each with the bench test that failed before it.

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

## Registers against releases 1.5 and 1.6

`make equiv-release-1.5` makes the same proof against release 1.5's RTL (commit
0470b91), with its own list, `designs/equiv_release15.tsv`, and writes the generated
report `runs/reports/equiv_release15.txt`; its list names nothing, since releases 1.5
and 1.6 share their RTL. `make equiv-release-1.6` proves against release 1.6's RTL
(commit 234eac5), and `make signoff` runs it in place of the others, which still run
by their own commands. Its list, `designs/equiv_release16.tsv`, leaves out what
release 1.7's mends change, each with its reason:

| level | left out | reason |
|---|---|---|
| isp_top | the decoder's stage 0 tile strobes, `stage_strobe[0]` to `stage_strobe[11]` | no longer raised by a tile write at register 128 or above |
| isp_top | `err_format`, `err_overflow` | cleared two cycles after the apply, with the sets of those cycles kept |
| isp_top | `clear_delay`, `format_history`, `overflow_history` of each stream | new |

In R66, at commit 67a0883, the proof pairs every register of the tile (8,014
flip-flops and 177 clock gates) and proves 9,115 flip-flops and 258 clock gates of
the top, with the 28 flip-flops of the list left out, and writes
`runs/reports/equiv_release16.txt`. A register that a later change retimes, moves or
loads otherwise must be listed with its reason. In a scratch copy whose ALU took its
operands by the free stream bit, the tile's proof against release 1.5 failed on the 48
data pins of `alu.sample_out` (not equivalent, exit 1), and passed once the list left
that register out.

## What is closed and what is open

Release 1.7 has SIGNOFF PASS at both levels at 625 ps from `make signoff` in a fresh
clone (R66) and from the release bars (R67), with every project script passing, its
hand-off built for both grades and read back (R67), CI passing from a fresh clone
(R68), flat timing at or above zero in both modes at SS and FF, and both power
budgets met: the tile at 6.473 mW against 7.19, the block at 147.62 mW against 177.4.
Its three mends each have a test that failed on release 1.6's sources and a fault
that takes the mend back and fails. The difference between the router's timing and
sign-off's is explained and removed (R56), and both levels' margins are derived from
release 1.6's layouts (R59) and hold on release 1.7's (R66). Design review cases 63
to 73 are closed or covered, but for case 67 (design review, the table of release
1.6's cases). Release 1.5 was rebuilt once from its commit (R63); release 1.6 has not
been rebuilt by `make release-1.6`.

Open or thin, each written down where it belongs:

- The top's mutants fall one short of release 1.4's: 28 of 30 caught by the main bench
  against 29. The new survivor inverts bit 0 of tile 11's stream-0 window shape. It
  changes that tile's sums, but the configuration of the bench's runs masks them at
  the ALU's maximum and the output format, so no output differs. The assertion
  `centre_shape` in `checks/` catches it (it fails four of release 1.6's twelve runs
  with the bit forced), but sign-off's campaign runs the bench without the checks,
  so the figure stays 28 of 30. The clock-gate inversion mutant survives at the top
  as in every release (design review, case 16), and the tile's main bench misses one
  mutant that its extra benches catch. The top-level bench's files were opened for
  the tests of release 1.7's mends alone, and the rest of `tb/` is locked, so these
  are listed here, not mended.
- Release 1.7's tests leave gaps. `scan_reset` does not try the tile's assertion
  modules, because the tile is still in reset when `scan_en` falls. No test places
  the other stream's apply two cycles after an apply that refuses a binding, so each
  stream's own delayed clear rests on the RTL as written; the refused WIDTH of
  `refusal_flag` passed on release 1.6's sources too. The bench's reset test still
  drives a one-cycle pulse and a five-edge reset, which the interface now puts
  outside its seven-edge rule; the bench judges them by that rule's timing.
- The tile's coverage is 99.5% of lines and 99.3% of branches, against release 1.6's
  100% and the 90% limit. The one branch missed clears the qualifier of the tile's
  slot assertion while `scan_en` is high. It exists only in simulation, and the
  tile's own benches, which are locked, never raise `scan_en`; the top's bench takes
  it in `scan_reset`. No exclusion was added for it.
- Sign-off's design check refuses a `bind` in the bench, so the gate assertions run
  outside sign-off's bench: by `make gate-checks` (in `make signoff` and CI) and by
  the `[[fault]]` entries of both configurations, which require each fault to fail
  the bench with its assertion. Sign-off's gate-level runs and mutants go without them.
- The MAC's rounding select is not held by an assertion: the checks hold its stream
  register, and a shift and mode taken back to the free stream bit give the same
  results and pass all 12 runs of release 1.6's `make gate-checks` (`checks/README.rst`,
  section "Not covered"). The selects of the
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
- The flow's timing now equals sign-off's within 0.21 ps in the tile and 0.35 ps at
  the top on paths between registers (R59, R61), since the layouts extract their
  wires as sign-off does. The top's output ports read up to 58 ps worse in the flow
  than in sign-off on release 1.5's layouts (R56), which only makes the flow
  pessimistic, and that was not taken apart.
- Flat timing takes the top's port budgets from the hand-off's constraints, which
  carry the mean clock arrival that the top measures with the tiles as macros, as
  sign-off takes it. Taken over every flop of the block, the stream output port's
  path read 8.8 ps worse (R60).
- The 1.5 GHz grade is timed only by the hand-off's read-back of each level's views at
  667 ps, not by sign-off or flat timing, and has 42 ps more setup on every path than
  the signed-off 1.6 GHz grade.
- The settling time of `scan_en` in the flow's constraints is not reported with each
  layout (2.5 ns at SS on release 1.6's first layouts, against the 14 cycles that its
  multicycle allows), and the multicycle rests on the SoC's protocol (design review,
  case 67).
- The RTL keeps comments that the review found wrong about the `m_axisN_tready`
  port's loads (case 65), since release 1.7's change holds only its three mends; the
  plan states them right.
- Power and IR drop are estimates. Each SRAM counts at what its typical-only model
  states plus the 3 mW that the locked limits add, where the specification gives
  3 mW for IR analysis (pending item lock-sram-power). Every tile copy counts at tile
  0's workload power, though six copies carry no pixel in the workload, so a gate for
  unmapped tiles would not show in sign-off's figure and was not taken. Tile 0's
  second stream unit is never configured in the workload; its start state moved the
  project's estimate by 0.026 mW (0.4%) on release 1.5's layout (R52) and was not
  measured again.
- The tile's IR feeds sit where the project's vectorless grid analysis finds the
  worst position of the top's M7 straps. Sign-off, on the workload, read 0.15% there
  (R61); the other three positions were not read by sign-off. The vectorless analysis
  reads 0.89% at the worst of the four, under the 1% share.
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
  synthesis gives 26,896 and 27,968. The locked sizes, 50,000 and 66,000, are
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
| `make signoff` | release 1.7: both levels' layouts with views and GDS, the whole sign-off of the tile, then the top, then the project's own scripts: routed-netlist equivalence, scan shift, flat timing with the two reports and its check against zero, four-state reset, the bench with the gate assertions, the scan-shift proof, SLVT share, floorplan, spare census, each level's power sources against its final layout, the abstracts' pins against release 1.1's, the power breakdown, the endpoint comparison and the registers against release 1.6's RTL; fails at the end if any part failed |
| `make release-1.6`, `make release-1.5`, `make release-1.4`, `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0` | an earlier release from its commit, in `build/release-NAME/` |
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
| `make equiv-release-1.5`, `make equiv-release-1.6` | the same against release 1.5's or 1.6's RTL, with `designs/equiv_release15.tsv` or `designs/equiv_release16.tsv`, and writes `runs/reports/equiv_release15.txt` or `equiv_release16.txt` |
| `make scan-shift` | shifts every scan chain of the routed netlists in simulation |
| `make flat-timing` | times both levels flat at SS and FF in both modes, with the top's port budgets from the hand-off's constraints, writes the crossbar pair and insertion reports to `runs/reports/`, and fails where a run's worst setup or hold is under zero |
| `make slack-groups GROUP_STAGES="3_place 4_clock"` | each level's worst setup and hold by group of endpoints at the stages named, with what limits each group's worst path, in `build/groups/` |
| `make handoff` | collects, for each level, the GDS, routed netlist, SPEF, LEF abstract, Liberty at SS, TT and FF and self-contained SDC files by mode and grade (`LEVEL_func.sdc` at 625 ps, `LEVEL_func667.sdc` at 667 ps, `LEVEL_shift.sdc`), with both reports, the spare census and the hand-off note, in `build/handoff/` |
| `make handoff-check` | reads the hand-off back: each level's LEF and Liberty timed in a small wrapper with the hand-off SDC of each mode and grade at each corner, the GDS against the LEF's size and pins, the SDC without the sign-off command |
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
| `tb/` | the testbench: the top-level bench (its three files open, the rest of `tb/` locked), the tile's tag and write-with-apply benches, the four-state reset and scan shift benches, own simulation models, and the pending list |
| `tests/faults/` | the sign-off faults of the main configurations, release 1.7's mends taken back among them |
| `checks/` | assertions on the clock gates and selects of releases 1.5 and 1.6, bound into the RTL for the bench runs and named by the faults of both configurations, and the scan-shift proof of the gate |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: setup, floorplan, grid, placement with the spare islands, clock, routing and the final stage per level |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and build scripts |
| `runs/` | the run table, a record of each run that decided something, report excerpts and the reports |
| `tools/` | everything that names the team's tools |
