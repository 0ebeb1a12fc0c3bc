Lyskamm-ISP design review
=========================

The plan was reviewed before design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each fault below is shown by
its failing case. The fix is now in the plan or in the interface note, and the last
column names the bench run (``+test=NAME``) or the implementation run that covers it.
Cases 14 and 15 come from a second review, and case 16 from a mutant that survived
the tile's sign-off. Cases 17 to 30 come from a review of the spare-cell plan of
release 1.2, made before its layout runs by reading the plan against release 1.1's
layouts and working three metal-only fixes through it. Cases 31 to 43 come from a review of
ECO 2's patch plan (release 1.3), made after the first ECO runs of both levels and
before their sign-off, by someone with no part in the patch: it read the plan against
release 1.2's routed netlists and the ECO layouts and worked both changes gate by
gate, simulating each cone from the cells' Liberty functions. Cases 44 to 54 come from
a review of the plan's power section and the release 1.4 levers, made after the
trials of R42 and R43 by someone with no part in the plan: it read the plan against
the RTL, the breakdown and the trial layouts, and worked the gating through mode
changes, reset, scan shift, context switching and the apply.

Cases 55 to 62 come from a review of release 1.5's levers 7 to 10 (commits d48dfad,
1e47529 and a302162), made after their RTL and before their synthesis. It read the
plan's power section and its line-buffer, configuration, reset and scan sections
against the RTL, and ran the twelve bench runs with checkers bound into the line
buffer, the pre-adder, the tile and the decoder, the same runs on release 1.4's RTL
(commit 1fac309) with every tile's and channel's valid output beats compared cycle by
cycle, ``make xcheck``, lint and the tile's apply and tag benches. Every run passed.
The checkers are not kept in the tree. Synthesis, equivalence, layout, timing, scan
shift and the power estimate were not run on release 1.5.

Cases 63 to 73 come from a review of release 1.6 at 625 ps (commit 367fe10), made after
runs R57 and R58. It read the plan's section "Release 1.6 at 625 ps" and the sections
it rests on against the RTL, the constraints, the flow and the reports of lever 12's
layouts: the stage logs, the clock and drop reports of both levels, sign-off's slack
runs of both levels and the flat timing of R58. Read-only queries with the flow's own
setup and timer were made on copies of R58's final layouts: the top in its func mode
at SS and FF and in the flow's constraints, and the final tile's vectorless power at
TT with the period at 625 and at 667 ps. Sign-off, the bench, synthesis, equivalence
and the power estimate were not run, and no layout was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 36 16

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - DR-1
     - Counting tile latency from pin to pin, a stream 0 pixel that leaves channel 0
       in cycle 200 is in a tile's input register in cycle 201, stream 1's slot, and
       is processed with stream 1's context. A later selector then meets two stream 1
       pixels in one cycle and loses one.
     - high
     - Slots are defined at the registers, every unit latency is even, and every
       link input asserts that a valid pixel's tag equals its slot.
     - chain, random
   * - DR-2
     - The window gives the centre two columns back and shifts only on valid pixels.
       After a frame's last column the centres (H-1, W-2) and (H-1, W-1) wait in the
       window while the next frame is held, then leave under the new frame's settings
       as its pixels 0 and 1.
     - high
     - After the last column a windowed tile shifts by itself in its stream's next
       slots, and the drain time counts those slots.
     - frames (back-to-back frames of different widths and coefficients, and the last
       frame before a pause)
   * - DR-3
     - On an RGGB red field (R 1000, G and B 0), repeating row 0 and column 0 makes
       the bilinear demosaic at (0, 0) read R as its north and west greens, giving
       (1000, 500, 250) where the interior gives (1000, 0, 0).
     - high
     - Borders reflect about the edge sample, in rows and columns, in the RTL and in
       the reference model.
     - borders (flat fields of one colour at all four Bayer phases)
   * - DR-4
     - A channel holds 16,384 samples and a 3,840-wide five-row column needs 15,360,
       so a 4K stream fills one channel. A second two-dimensional stage needs 7,680
       more samples a stream, and tiles fed in parallel cannot be joined because a
       tile has one input link.
     - high
     - None in hardware, because the 16 SRAMs and the single input link are fixed.
       The plan states the limit and the 4K mapping, with any raw filter folded into
       the demosaic kernels. One stream may bind both channels for two passes.
     - workload (the 4K pipeline on both streams at once)
   * - DR-5
     - With a 16-entry output FIFO, ``m_axis0_tready`` low for 40 cycles loses three
       pixels. If column 4095 is among them the receiver sees two lines joined.
     - high
     - A deeper output FIFO covers the tready-low time that the interface note
       gives. Past that the rest of the frame is dropped, ``err_overflow`` is set and
       output restarts at the next frame start. A credit loop to the input was not
       taken, because about 120 pixels a stream are in flight, which needs 128 entries
       (about 12,500 flops), and a sensor cannot be held off.
     - backpressure (tready low for the lossless time, bit exact, and for 2,000
       cycles)
   * - DR-6
     - A packet ends in cycle t and its frame start follows at once. The last data
       word enters the broadcast bus at t+2, and an apply sent on a wire of its own
       at t+2 reaches a far tile no later, so the tile copies its pending registers
       without that word.
     - high
     - The apply is a command on the configuration bus behind every earlier write,
       and the frame start pixel is released after the fixed bus depth.
     - frames (a packet followed at once by a frame start, its last word checked in
       that frame)
   * - DR-7
     - ``rst_n`` is low for one cycle. Units reset in cycles 3 to 9 by their pipeline
       depth, so pixels leaving the far tile in cycles 3 to 8 pass units that are
       already out of reset and leave as valid output.
     - medium
     - The synchronized reset is stretched and reaches every unit through the same
       number of register stages, so every unit is in reset in a common cycle. The
       block runs on for seven cycles after the fall, so every reset must sample
       ``rst_n`` low on at least seven edges, and this case's one-cycle low is outside
       that rule.
     - reset (a reset of twelve edges in mid-traffic and a transfer in cycle 22, the
       first cycle that tready is high; a one-cycle pulse in mid-traffic, outside the
       rule, after which no output leaves from cycle 10 until a new frame and the next
       two frames match the model with no flag set)
   * - DR-8
     - Stream 1 uses channel 1. A stream 0 packet binds channel 1 to stream 0, and at
       stream 0's apply (stream 1's row 700) the channel starts writing stream 0's
       rows over stream 1's.
     - medium
     - A channel has one owner. A binding to a channel that the other stream owns is
       refused and sets the requester's ``err_format``, and the owner frees it only
       through its own apply.
     - binding (the conflicting binding in mid-frame, stream 1 unharmed)
   * - DR-9
     - 16 x 82 = 1,312 link wires cross every cut of the spine. Over the 84 um SRAM
       band only M6 is a free horizontal layer, 1,312 tracks, which must also carry
       the clock trunk, SRAM supply and the channels' own wires, about 129%.
     - high
     - The SRAMs move west and east of a crossbar centre without macros. Link wires
       spread over the full spine height with at most about 850 over the SRAMs. M5,
       M7 and their via sites over the SRAMs are kept for the SRAM supply, and the
       clock trunks run in the logic bands. With the plan's tile positions the worst
       cut carries about 1,130 wires.
     - the top's global-route congestion map, before detailed routing
   * - DR-10
     - With a selector under each tile, north tile 0 to the selector under south tile
       5 is about 542 um. With stubs to 16 selectors and two 4:1 levels the hop takes
       655 to 800 ps at SS.
     - high
     - All selectors and crossbar registers sit together in the spine centre, so
       each cycle of the hop spans at most about 320 um. The plan gives the budget
       and the model paths behind it.
     - flat timing per crossbar pair, setup and hold at SS and FF
   * - DR-11
     - The far tile's clock pin is at least 530 um from the west port. On M6 with
       BUFx12f that is 251 ps derated, and 260 to 270 ps with branches, over the
       260 ps that the plan then allowed the top.
     - medium
     - The top gets 320 ps and the tile 300 ps, within the 640 ps cap. The trunks run
       on M6 in the logic bands with large buffers, at double width and spacing,
       because a model path at minimum width gives about 310 ps.
     - per-tile insertion delay report, SS and FF
   * - DR-12
     - Four context copies of 1,032 bits (coefficient banks and lookup), the windows
       and the link registers give 5,092 flops before any pipeline stage, about 6,300
       in all, more than the plan then budgeted. The tile is then about 75 x 85 um and
       the outline about 520 x 325 um.
     - medium
     - The plan budgets the flops and derives the floorplan from them. Its recount,
       with the other context registers and the pipeline, gives about 7,500. The first
       synthesis sets the figures.
     - first synthesis counts, and the floorplan derived from them
   * - DR-13
     - 1,312 16:1 selections at about ten cells each (the library has no 4:1 cell),
       with 1,312 registers and the repeaters, make about 19,700 cells, so the top is
       about 41,000 cells, not 33,000.
     - low
     - The plan carries 20,000 cells for the crossbar and 41,000 for the top, within
       the locked cell ceiling.
     - first synthesis counts of the top, and NUM_TILES set from them
   * - 14
     - HEIGHT is 1,080 and a frame loses its last two rows before the next frame
       start. Passed on at once, the new frame's first two rows are counted by every
       unit as rows 1,078 and 1,079 of the old one. Every later frame is then two rows
       off, with flush rows and the output frame start inside frames, until a reset.
     - high
     - The input stage completes a short frame to its programmed height with the last
       sample repeated and sets ``err_format``. Every unit's counts restart at each
       apply. After reset, pixels are dropped until a frame start.
     - framing
   * - 15
     - Channel 1 is free and both streams write BIND = 1. A check at write time passes
       both, and each apply then takes the channel, the second over the first's rows.
       On hand-over a check at write time also differs from one at the apply. A
       binding refused while stream 0 still owns the channel stays refused after
       stream 0 frees it, where a check at the apply would grant it.
     - medium
     - Ownership is checked and changed only at the apply, in bus order, and the
       first apply to a free channel takes it. A refused binding leaves the owner
       untouched and sets the requester's ``err_format``, which survives the clear at
       that frame start.
     - binding
   * - 16
     - The clock pin of one pending word's clock gate is inverted, so the word loads
       at the falling edge of ``clk``, half a cycle early. An apply in the cycle of a
       write to that word then copies the new value, where the register-transfer
       meaning is that it takes the pending set as it stood before that write.
     - low
     - None in the RTL, which is correct. At the top level the case cannot arise,
       because in the input stage a configuration beat and an apply request
       are exclusive branches and the decoder carries one stream's command a cycle.
       No top-level bench within the bench rules can show it, so the tile bench
       drives the tile's own bus, where a write and an apply can share a cycle.
     - apply (tile bench, every pending word of both streams written in the cycle
       of an apply with the frame required unchanged, then seen to change the
       frame after the next apply)

   * - 17
     - The plan made every spare LVT so that a fix could be swapped to SLVT in place.
       A swap changes the implant masks, so such a fix is no longer metal-only.
     - high
     - Spares stay LVT, and a fix is judged with LVT spares. The sentence is gone.
     - spare census (every spare LVT)
   * - 18
     - The only ECO stage repairs, legalizes and fills, all of which change cells, and
       nothing would show that an ECO changed wiring alone.
     - high
     - The plan states what a metal-only ECO may do and that its sign-off takes this
       release as the start of a ``[frozen]`` table with no cell added, moved or
       removed.
     - trial R33 (one spare wired in metal alone: no instance changed, three nets
       rerouted, no router violation); open: the next ECO's flow and its frozen
       check
   * - 19
     - The spares were to be set dont_touch before the supplies were joined, and the
       global connection passes over a dont_touch cell, so spare gates and ties
       could stay unpowered. A metal ECO can't reconnect a pin of a dont_touch cell
       or net either.
     - high
     - Supplies are joined first, then dont_touch is set. The plan says that an ECO
       lifts dont_touch from what it reconnects.
     - spare census (supply pins), sign-off grid and LVS; trial R33 lifted
       dont_touch, reconnected and set it again
   * - 20
     - An extra qualifier on the WIDTH pending clock gate as a NAND2 and an inverter
       blocks the reset load, because every context gate's enable holds the gate open
       during reset.
     - medium
     - The plan gives ENA & (q | reset) as an OAI22 and an inverter, one such fix an
       island. Worked on the gate's real path: 195.8 ps of gating setup at SS before
       the fix, two cells 10.7 and 15.7 um away (not timed after).
     - review's timing of release 1.1's tile only
   * - 21
     - SDFHx1 has only QN, so a pipeline register needs an inverter, and a holding
       register both of the island's inverters.
     - medium
     - A third inverter in each island, and the plan states the cost of each use.
     - spare census (three INVx2 an island)
   * - 22
     - Spare flops are ungated, so they arrive 15 to 35 ps after gated registers
       nearby, not at their neighbours' arrival.
     - medium
     - The plan says so, and that a fix reads the flop's own arrival. A spare
       register on a gated path takes the hold select.
     - sign-off clocks check, with the spare flops among the sinks
   * - 23
     - A fix at the top's 65 um reach wires there and back with an x1 driver, about
       130 um and 50 to 70 ps at SS, not the 20 ps the plan first gave.
     - medium
     - The plan gives the round trip and the layer, and says that a crossbar hop
       can't take it.
     - estimate only, not timed
   * - 24
     - The top's reach was derived from register channels that no point reaches,
       which is not what sets the worst case: on release 1.1's placement the farthest
       cell lies 51 um from an island, served from the band above.
     - low
     - The plan quotes the measured figure and keeps 65 um as the limit.
     - spare census (reach at the top)
   * - 25
     - The Spine section's pair channel of "170 flops and 250 gates in 840 um2"
       reads as a full channel, where the layout holds 13 to 26% of it.
     - low
     - None needed in the design. The sentence now gives about 90 um2 of cells in
       the channel's 840 um2.
     - none, text
   * - 26
     - Against the routed layouts' functional cells, the spares are about 1.0% and
       0.9%, under the 1 to 2% that the plan gives of synthesized cells.
     - low
     - The plan names the count that the share is of, and gives both.
     - none, text
   * - 27
     - The census was to fail where a figure differs, which can't apply to the
       reach, and after an ECO the used spares would change the counts.
     - low
     - The census compares the reach as a limit, checks ties, clocks and supplies,
       and counts spares still on their tie nets apart from used ones.
     - spare census, seen to fail on an island removed
   * - 28
     - There is no tie-high cell, so a fix that needs a constant 1 spends an
       inverter.
     - low
     - Accepted and stated in the plan.
     - none
   * - 29
     - A spare flop taken into use is unscanned, and linking it into a chain in metal
       changes the chain's length and polarity, in all twelve tiles.
     - low
     - Stated in the plan. Release 1.2's chains equal release 1.1's.
     - scan shift of every chain
   * - 30
     - 48 spare flops a tile and 72 at the top are clocked every cycle in a design
       that gates every register group.
     - low
     - The power of release 1.2 is compared with release 1.1's.
     - sign-off power
   * - 31
     - At the time of the review the top's patched netlist had no equivalence proof
       and no sign-off, so the top change rested on simulation of the cones alone.
     - high
     - Release 1.3's ``make signoff`` proves both routed netlists equal to the patched
       RTL and signs off both levels, the top with the odd-geometry fault caught.
     - ``make equiv-final``, sign-off of both levels
   * - 32
     - The plan's top estimate missed the worst endpoint through ``_46196_/C``
       (``refused[0]``, not range_error) and took the AO22 at 35 ps. With ``_25187_``
       now driving four pins over 22.5 um, the AO22 takes 66.3 ps and the AOI22
       44.1 ps: 49.7 and 28.8 ps of slack against estimates of 80 and 45 ps.
     - medium
     - The plan names the endpoint, and the run record gives the measured slacks
       against the estimates. All paths meet timing, and the top's worst slack is
       unchanged within 0.1 ps.
     - ECO stage path report, sign-off timing, flat timing
   * - 33
     - About 24 um of the top's new wire lies on M7, so the top draws V6 and M7 again
       for it: 13 masks where the tile needs 11.
     - medium
     - None in this release. A layer cap on the router rips up every wire above it,
       and holding all other nets while routing the changed ones in a scratch
       database is not built. The plan's mask list states the 13.
     - ``make eco2-gds-compare``
   * - 34
     - The stages started the global router's incremental mode after the edits, so
       the comment that the changed nets' guides are held to M2 and M3 was not borne
       out.
     - low
     - The incremental mode now starts before the edits. The detailed router still
       draws the branches on any layer, as the plan says.
     - the ECO stage logs
   * - 35
     - The plan said hold through the AO32s could only grow. The new paths start at
       other flops (bus data, other clock leaves); stream 1's hold is 94.8 ps against
       94.5 ps before.
     - low
     - The plan no longer claims growth; the run record gives the measured hold.
     - ECO stage path report, sign-off hold
   * - 36
     - The plan said the RTL and the patch differ in reset. Both read the bus data
       flops, so they agree in every cycle.
     - low
     - The plan is corrected.
     - tile equivalence proof
   * - 37
     - The plan cited run R34 before its record existed.
     - low
     - The record is written.
     - run R34
   * - 38
     - The ECO stages ran no antenna check, which release 1.2's final stage runs.
     - low
     - Both stages run it; the kit has no antenna rules, so it reports nothing.
     - the ECO stage reports
   * - 39
     - The ECO paths were reported in functional mode only; two changed nets are scan
       inputs of other flops. ``remap21086`` drives nothing after the patch, so its
       output faults can't be observed.
     - low
     - Flat timing and sign-off time both modes. The cell stays, because a
       metal-only ECO removes none, and the test patterns are made again anyway.
     - flat timing in shift mode, sign-off
   * - 40
     - ``eco2_geometry_outside`` equals the new term only under ``_25172_``; all its
       loads are gated by that term.
     - low
     - Stated in the plan, so that no later ECO takes the net outside that term.
     - top equivalence proof
   * - 41
     - The ECO stages and the proofs run on 8 threads.
     - low
     - None. The project pins its tools at 8 threads, so that runs repeat (tools
       note).
     - the stage logs
   * - 42
     - No test wrote an odd DRAIN (geometry register 2) or an odd word to register
       0 or 1 of another unit and checked that err_format stays clear.
     - low
     - Directed cases for both in the geometry test.
     - ``+test=framing,geometry``
   * - 43
     - ``_25188_`` keeps its driver and loses its only load; the reconnected spares
       and their tie nets get dont_touch again.
     - low
     - None needed: an unloaded output is harmless, and no later step optimizes.
     - spare census
   * - 44
     - The block's total falls about 8% with release 1.4's levers (218.9 against
       238.7 mW), because the SRAMs' 114.5 mW stays, 64.4 mW of it their free clock.
     - high
     - None in this release. The goal is the block's power apart from the SRAM
       macros, as specified, and the total is reported beside it. Gating the SRAM
       clocks is an RTL and timing change of the line buffers, listed for a later
       release.
     - top sign-off power and goals
   * - 45
     - The pre-adder reads ``window[stream_in]``, and ``stream_in`` changes every
       cycle, so its logic switches when no pixel is valid: in a scratch copy that
       chose the window by a stream bit that changes only with a valid centre, copy
       0's pre-adder inputs made 82% fewer bit changes on the workload. The plan had
       set operand isolation aside as needless.
     - medium
     - Not taken in release 1.4, which meets its goals without an RTL change; the
       plan lists it as the first lever of a later release. The scratch copy passed
       the 12 bench runs and the four-state run; synthesis, equivalence and power
       were not run.
     - none yet
   * - 46
     - The 105 ungated input and bus registers of the tile could be gated on
       ``link_in_valid`` and on a configuration write: the window column that the
       input register feeds in a tile's own shifts is never read. The plan had set
       this aside for a wrong reason.
     - medium
     - Not taken in release 1.4, as case 45. The plan's reason is corrected.
     - none yet
   * - 47
     - The tile's hold repairs carry no setup margin (the top's do), so they can take
       setup below the 1 ps aim, and nothing fails when the final reading is under it.
     - medium
     - None in this release: the final reading is +1.2 ps and sign-off +3.3 ps
       (run R44), and flat timing times every copy. Listed as open.
     - tile sign-off, flat timing
   * - 48
     - The 0.03 ps margin was measured on release 1.3's layouts, for setup only, in
       func mode at SS, and the 8 ps hold margin still rests on R29.
     - medium
     - Flat timing of release 1.4 at SS and FF in both modes is the check; the
       endpoint comparison of R41 was not repeated on release 1.4.
     - flat timing (R44)
   * - 49
     - The top's 10 ps setup margin is not derived anew; flat and the top's own
       reading agree within 0.1 ps on release 1.3.
     - medium
     - Kept as release 1.2 set it (R29); stated as not derived.
     - flat timing
   * - 50
     - The records of R40 to R43 and R44 were not yet in the tree when the plan cited
       them.
     - medium
     - Committed, with rows in the run table.
     - ``runs/``
   * - 51
     - The plan's reset section said pipeline gates open and data registers and
       FIFO entries load zero during reset; in the RTL those gates stay shut and the
       registers have no reset. No gated register misses a reset term.
     - low
     - The plan follows the RTL.
     - ``make xcheck``
   * - 52
     - The recovery table and several figures of the power section differed from the
       breakdown and from R42 (window duty by stream, line-buffer duty 0.040, gate
       duty agreement 0.0002, tree input capacitance, 66 LVT gates, 1.04 mW needed).
     - low
     - Corrected, with R42's measured savings beside the estimates.
     - R42
   * - 53
     - The clocking section's budgets and skew shares were stale after the smaller
       clock buffers, and the skew exceeded its 90 ps share (96 to 98 ps).
     - low
     - Rewritten with R44's figures; skew stays inside its 120 ps cap.
     - the flow's clock report, flat timing
   * - 54
     - The risks of the clock-tree levers left out shift-mode hold between tile and
       top, the clock gates' enable setup (110.9 to 97.6 ps at SS) and the top's
       branch to the tile pins.
     - low
     - Added to the plan.
     - flat timing in shift mode at FF, the flow's clock report
   * - 55
     - Lever 7 rests on the plan's "in the block a link's data changes only with its
       valid". The crossbar's destination register loads in every slot whose select
       is enabled, whether or not the source holds a valid pixel, so a destination
       whose streams come from two sources, or whose source still holds the other
       stream's pixel, changes its data without a valid. The tiles' link data did so
       59,919 times in the twelve runs, so the gated input register does not hold
       what the free one held. The plan's duty table gives the crossbar row the same
       wrong enable ("its source is valid").
     - low
     - No RTL change. ``input_data`` is read only with ``input_valid`` and by the
       window's own shifts (498 in the runs), into a column that the border
       reflection never reads. The plan's sentence and the crossbar row are to say
       so.
     - the twelve bench runs against release 1.4's RTL: 567,648 valid beats at the
       tile and channel outputs equal cycle by cycle, none unknown
   * - 56
     - The plan says that the SRAM clock gate makes the SRAM's edge later and that
       hold into the SRAM gains. A later SRAM edge gains setup into the SRAM and hold
       out of it, and it costs hold into the SRAM and setup from the read data to the
       word registers. Hold into the SRAM (50 ps on every input in its Liberty) is
       why release 1.4 runs the SRAM clock a few buffer delays ahead of the
       registers. How far the one level more cancels the gate's delay at SS and at
       FF is not known.
     - medium
     - The plan's sentence is to be turned round. The gate's delay, less what the
       extra level gives back, comes off hold into the SRAM and setup of the read
       path.
     - open: hold at FF into the sixteen SRAMs and setup at SS from their read data
       in the top's first 1.5 layout, with each SRAM clock's lead in the flow's clock
       report
   * - 57
     - Lever 7 puts clock-gate enables behind three tile pins: ``link_in_valid``
       enables the input register's gate, and ``cfg_valid`` or ``cfg_apply`` the bus
       register's. A gate's clock pin is ahead of its flip-flops by the gate's delay,
       so these pins lose about that much of the 347 ps that the tile's input budget
       left for the port buffer and a register's setup. The configuration pins set
       the failing paths of R44's second pass (13 ps more setup at 70 ps leaves,
       -28.8 ps at the top before lever 10).
     - medium
     - No RTL change yet. Lever 10 shortens the configuration wires, and the link
       legs had 87.6 ps of setup at SS in release 1.4's flat timing.
     - open: setup at SS from these pins to ``input_gate`` and ``bus_gate`` in the
       tile's 1.5 layout and in flat timing
   * - 58
     - The pre-adder's select now passes a multiplexer on ``centre_valid`` ahead of
       its 400-bit window select and the shape, border and mode selects, one logic
       level more on stage 2's path. ``stage1_stream`` and ``centre_valid`` switch at
       the same edge, so the select can glitch in the cycles that it should hold.
       Zero-delay activity, on which the estimate and sign-off's power are made, shows
       no glitch.
     - low
     - None yet. A select register loaded at the window's shift would remove both
       the level and the hazard.
     - open: stage-2 setup at SS in the tile's 1.5 synthesis and layout; the glitch
       is not measured by any check
   * - 59
     - Nothing in the bench or the RTL checks the levers' own claims, so a later
       change could break one with every run passing: an SRAM sees an edge only with
       its chip enable, a word register loads only after a read at the edge before,
       the pre-adder's select equals the stream at every stage-2 load and its held
       stream equals ``stream[2]`` at every stage-3 load, and each column stage gives
       its two tiles the spine stage's strobe, apply and payload in the same cycle.
     - low
     - In the twelve runs the checkers saw every claim hold: 138,018 SRAM accesses
       and no edge without chip enable after the first reset, 27,599 word loads each
       after a read, 354,328 stage-2 and 354,322 stage-3 loads without a miss, and
       34,976 tile writes and 12,576 tile applies equal to the spine stage's.
       Assertions in the RTL, as the link slot checks are, would keep them.
     - open: assertions in ``isp_linebuf``, ``isp_tile_preadd`` and
       ``isp_cfg_decoder``
   * - 60
     - The plan's case of a write and a read of one SRAM word in neighbouring cycles
       cannot occur. Stage 3 holds a pixel only in its owner's slots, so two
       accesses of one SRAM are at least two cycles apart, and the gate blocks the
       edge between them. Two accesses of one word come two cycles apart in two
       places: at WIDTH 8 a row writes its only block at column 7 and the next row
       reads it at column 0 and gets the new word, and where a row's last block has
       two columns its read of row y-4 is followed by the write of row y into the
       same word, after the word register has taken the read.
     - low
     - The plan's sentence is to name the two-cycle case.
     - ``+test=frames``, ``+test=random`` (WIDTH 8 frames; least gap between two
       accesses of one SRAM 2 cycles in the twelve runs)
   * - 61
     - Until the line buffer's first reset edge the SRAM gate follows an unknown chip
       enable, so in four-state simulation each SRAM sees 8 unknown clock edges in
       the bench (1,536 in the twelve runs). The plan's "the SRAM sees no edge until
       the first access" holds only from that edge. Release 1.5 adds registers
       without reset on gated clocks (``held_stream``, the tile's input data and bus
       payload, the column stages' payload), and ``held_stream`` leaves the select
       unknown until the first valid centre. ``make xcheck`` sends no pixel or
       packet, so it loads none of them.
     - low
     - None needed. The bench's and the kit's SRAM models take an unknown chip
       enable as no access, the SRAM's contents are undefined at power-up anyway,
       and every path from these registers to a gate enable or a control output is
       qualified by a valid or a strobe that reset clears. The plan's reset sentence
       is to count from the first reset edge.
     - ``make xcheck``; the twelve bench runs in four-state, with no unknown valid
       beat at any tile or channel output
   * - 62
     - The spine's last bus stage still loads its payload (stream, address, data and
       refused, 26 flip-flops) on every tile write, because its enable takes all of
       stage 2's strobes, although after lever 10 only the four spine strobes and the
       apply have readers there.
     - low
     - RTL: enable that stage from the spine strobes and the apply of stage 2.
       ``bus_refused`` is read only with an apply, so nothing else changes. A scratch
       copy so changed passed six of the bench runs with the same output beats as
       release 1.4's RTL.
     - open: the twelve bench runs after the change
   * - 63
     - The constraints derate the SRAM with ``-cell_delay``, which the timer applies
       to its clock to output (218 ps in the typical view, about 240 ps late at SS
       and 196.2 ps early at FF) and not to its setup and hold checks. On lever 12's
       final top the worst setup into an SRAM (``wd_in[44]`` of channel 1, slot 3,
       bank 1) is timed with a library setup time of 50.0 ps at SS, and the worst
       hold (``addr_in[1]`` of channel 0, slot 3, bank 1) with a hold time of
       50.0 ps at FF. The plan's "55 ps derated setup" and its "every SRAM path
       carries a 10% derate" therefore do not hold for the paths into the SRAMs.
       The queries read setup into the SRAMs at +50.0 ps at SS and hold at
       +22.3 ps at FF, and with both checks 10% longer they would read about
       +45.0 and +17.3 ps.
     - medium
     - The constraints are to derate the SRAM's checks as well
       (``set_timing_derate -cell_check`` on the same library cell, so that setup
       and hold each grow by 10%), and the plan is to say what the derate covers.
       Until then the margins into the SRAMs are 5 ps smaller than they read.
       Sign-off's constraint check passed release 1.5's constraints with the delay
       derate alone (R53).
     - open: setup at SS and hold at FF into the sixteen SRAMs with the check
       derate, in the top's sign-off timing
   * - 64
     - The plan puts the longest write path, the shared write word, at about 250 ps.
       On lever 12's final top it is the worst path into an SRAM and takes 476.1 ps
       at SS from the lane register's clock (490.3 ps) to ``wd_in[44]`` of channel
       1, slot 3, bank 1 (966.4 ps), through 12 cells. Two of them are hold buffers
       (HB1xp67, 49.5 ps together) close to the lane register, ahead of the chain
       that carries the word along the channel, and the SRAM's clock pin is 59.1 ps
       earlier than the lane register's (431.2 against 490.3 ps). In R58 the group
       lost 16.9 ps from the clock stage to the final stage (+66.9 to +50.0 ps).
     - low
     - None needed for release 1.6 at +50.0 ps (+45.0 ps with the check derate of
       case 63). The plan's figure is to follow the layout. If the group is needed
       later, hold repair into the SRAMs can be kept to the nets behind the fan-out
       to the pairs, so that no hold buffer sits on the shared part.
     - the top's sign-off timing; the hold buffers on the write word are counted
       by no check
   * - 65
     - The plan's timing budgets say that ``m_axisN_tready`` drives only the output
       register's load enable and the FIFO read, and the comment at the output
       register of ``isp_output_stage`` adds only the overflow decision. In the RTL the port also
       enters ``room``, and through it the enables of all 32 entry gates,
       ``push``, the write pointer, the count, ``full`` and the overflow decision.
       At 625 ps this is the block's worst path at sign-off: ``m_axis1_tready`` to
       the enable of ``u_output_stage1.g_entry[12].u_entry_gate`` at +26.7 ps at SS.
       Of the 325 ps inside, four cells take 93.7 ps, the gate's clock pin comes
       133.3 ps before the reference register's (357.0 against 490.3 ps), and the
       gate (ICGx4) needs 51.2 ps of setup.
     - medium
     - No RTL change in release 1.6. The plan's sentence is to follow the RTL and
       name the entry gates as the port's tightest load. Lever 14 (the entry gates'
       clock pins a level lower) stays the reserve for this path, because the
       SoC's 300 ps are fixed by the interface note.
     - the top's sign-off timing, item setup/func/SS (R58)
   * - 66
     - The plan says that the static drop grows with the clock by up to 6.7% and
       gives no figure at 625 ps, and neither level's 1.6 layout has had sign-off's
       ir or power check (R57 and R58 ran the slack check only). The flow's
       vectorless analysis does follow the period: on the same final tile it reads
       86.02 mW at 625 ps and 80.61 mW at 667 ps. On lever 12's layouts its reports
       (``make tile-ir`` and ``make top-ir``) give 0.895% in the tile (6.27 mV on VDD, against 1%) and 1.825% in the top
       (12.77 mV, against 2%) at 1,177.2 mW for the block, 2.72% of the shared 3%
       together (release 1.5's layouts 0.908% and 1.819%). The tile's analysis
       prints its drop and does not fail over 1%, where the top's fails over 2%,
       and neither drop rule depends on the constraints, which hold the period. A new
       period on an unchanged layout therefore leaves both analyses stale.
     - low
     - The plan is to give both levels' drops at 625 ps. The tile's analysis is to
       fail over 1%, and both drop rules are to depend on their level's
       constraints. The SRAMs' locked 3 mW each does not follow the period, but
       their Liberty power in the same analysis is 2.08 mW each (33.2 mW for the
       sixteen), so the fixed figure still covers them.
     - open: sign-off's ir and power checks on lever 12's layouts; ``make tile-ir``
       and ``make top-ir`` after the dependency change
   * - 67
     - Sign-off holds ``scan_en`` constant in both modes, so its switching is timed
       only in the flow's constraints, under a multicycle of 14 cycles. There, at SS
       on lever 12's final top, ``scan_en`` reaches its latest pin (``SE`` of
       ``u_output_stage0.g_entry[11].data_q[31]``) 2,525.5 ps after the clock edge
       and 1,775.9 ps after the port, through a chain of 41 buffers of x2 to x5 that
       the repair put in for slew, and the pin of tile 5 at 2,079.2 ps. That takes
       four cycles of 625 ps, and the 14 cycles (8,750 ps) keep 6,591.1 ps, so the
       rule that a whole 10 ns period follows each change holds. Hold from
       ``scan_en`` at FF is +40.9 ps. The integration notes still give the window
       as 14 cycles of 667 ps, no report gives the settling time, and the scan bench
       runs at 10 ns throughout, so no run changes ``scan_en`` next to a functional
       edge.
     - low
     - None in the design. The integration notes are to give 8.75 ns at 625 ps and
       the measured 2.5 ns. A buffer tree for ``scan_en`` is needed only for a
       faster return to functional mode, which the plan does not ask for.
     - open: the settling time of ``scan_en`` at SS in the flow's constraints,
       reported with each layout; the multicycle rests on the SoC's protocol and
       has no assertion
   * - 68
     - The plan's share of the 120 ps skew cap gives the tile's own tree 20 ps and
       says it builds about 19 ps. At 625 ps the tile's tree has 23.8 ps at the
       clock stage (180.9 to 204.7 ps), and the top registers' early arrivals
       spread over 32.9 ps at SS (403.8 to 436.7 ps). The sum stays inside the cap
       (94.4 ps at SS and 67.0 ps at FF in R58's flat timing), and insertion stays
       inside both caps (193.7 ps inside a tile against 380 ps, 498.3 ps from the
       port against 640 ps). The tile's datapath runs against its tree: the worst
       path launches from a context register at 194.3 ps and is captured at
       164.1 ps, 30.2 ps against it, because the context registers hang one gate
       deeper. The builder kept no skew on purpose, since the nearest such tree
       passed its 40 ps limit by 9 ps.
     - low
     - The plan's share is to give the measured parts. No change to the trees in
       release 1.6, since the tile signs off at +12.7 ps. Clocking the context
       gates a level earlier is the first lever if the tile needs more, as it costs
       only the contexts' own slack as endpoints (+129.3 ps) and no power.
     - the flow's clock reports of both levels, flat timing
   * - 69
     - The plan says that the clock caps are in ps and do not move. Sign-off's clock
       check holds the registers on port paths within 5% of the period of their
       mean arrival, 33.35 ps at 667 ps (R53) and so 31.25 ps at 625 ps. Release
       1.5 read 14.06 ps at the top and 7.73 ps in the tile (R53), and the check
       has not been run on release 1.6's layouts.
     - low
     - The plan's sentence is to name this limit as the one that follows the
       period.
     - open: sign-off's clocks check on lever 12's layouts
   * - 70
     - The plan says that the SRAM clock gate adds about 20 ps at SS. On lever 12's
       final top the gate (ICGx2 into the SRAM's 25 fF clock pin) takes 63.3 ps at
       SS and 34.3 ps at FF from the buffer that feeds it to its output, and the
       wire to the SRAM 11.3 ps more at SS. Hung three levels above the leaves, the SRAM clocks
       still arrive at 413.8 to 436.5 ps early at SS, among the registers.
     - low
     - The plan's figure is to follow the layout. No change, since hold into the
       SRAMs keeps +22.3 ps at FF and setup out of them +225.0 ps at SS.
     - the top's clock insertion report and sign-off timing
   * - 71
     - Several sentences still give the 1.5 GHz grade's figures where release 1.6
       is meant. The plan's opening gives 1.5 GHz (667 ps), the hop tables total
       "of 667" and end with more than 150 ps to spare (110 ps of 625 by the
       budget, and +52.6 ps of setup at SS and +48.2 ps of hold at FF for the worst
       crossbar pairs in R58's flat timing), the SRAM read cycle is "310 ps of 667",
       and the power section counts the workload in cycles of 667 ps. The
       integration notes give the clock as 1.5 GHz, the func mode at 667 ps and the
       ``scan_en`` window as 14 cycles of 667 ps.
     - low
     - Each sentence is to give the grade it belongs to, or both.
     - none needed beyond the documents
   * - 72
     - R58's flat figures (+10.1 and +10.2 ps, the worst pair's +52.6 ps, the skew
       of 94.4 and 67.0 ps, the latest flop at 498.3 ps) come from a flat report
       whose header reads "commit d9c443d with uncommitted changes", and R58 does
       not say what was uncommitted.
     - low
     - Flat timing is to be repeated from a committed tree before the figures stand
       in the plan, as ``make signoff`` does.
     - open: ``make flat-timing`` on lever 12's layouts from a committed tree
   * - 73
     - Two figures of the plan's new section differ from the reports. The tile's
       repair cost 1.9 points of utilization (75.7% to 77.6%), which is 2.5% of
       cell area (5,689.5 to 5,829.6 um2 on the final tiles of release 1.5 and of
       the trial), not 1.9% of it. The port path to the entry gates passes four
       cells in 93.7 ps at sign-off, not two gates in about 105 ps.
     - low
     - The plan's sentences are to give these figures.
     - the tile's final reports of R53 and R58, the top's sign-off timing

Release 1.5 closes or covers the cases that releases 1.4 and 1.5 left open:

=====  ========================================================  ==========================================
case   what release 1.5 did                                      cover
=====  ========================================================  ==========================================
44     the SRAMs are clocked through a gate (lever 9), and the   the block's power goal of sign-off; the
       block's goal counts them; their Liberty part fell from    power breakdown (R49, R53)
       66.53 to 3.74 mW
45     operand isolation at the pre-adder (lever 8), and at the  ``make gate-checks`` and the faults of
       MAC's rounding, the ALU and the lookup (lever 11)         both configurations; sign-off's power
46     gates for the tile's input and bus registers (lever 7)    ``make gate-checks`` and the faults
47     hold repair keeps the setup margin at every stage, and    the check stopped two layouts (top 9.7
       the final stage stops under the setup margin or the       ps against 10, tile 0.5 ps against 1)
       hold floor
48     the endpoint comparison is a script, run on release       ``make endpoint-compare`` in ``make
       1.4's layouts (R47) and on each of release 1.5's (R49,    signoff``, failing where a derived
       R53) in both modes at SS and FF                           margin exceeds the flow's
49     the top's margin is derived: 20 ps of setup and a 12 ps   as 48
       hold floor (R47, R49)
55     the plan's sentence and the crossbar's duty row follow    ``input_at_pixel`` and
       the RTL                                                   ``held_sample_unread`` in ``checks/``
56     the plan's sentence is turned round; the gates hang       sign-off's top timing on every layout;
       three levels above the leaf, and hold repair covers the   the flow's clock report lists the SRAM
       SRAMs' hold                                               clocks (R49: 388.5 to 420.4 ps early)
57     no change                                                 the tile's sign-off timing and flat
                                                                 timing (into a tile +85.5 ps at SS, R49;
                                                                 +102.4 ps, R53)
58     the ALU and lookup take held registers, not a mux; the    the tile's sign-off timing; the glitch is
       pre-adder keeps its mux                                   not measured by any check
59     assertions bound into the RTL from ``checks/``            ``make gate-checks``, each seen to fail
                                                                 on a fault of its own
60     the plan names the two-cycle case                         ``+test=frames``, ``+test=random``
61     the plan's reset sentence counts from the first reset     ``make xcheck``; the bench in four-state
       edge
62     not taken: configuration writes are under 0.1% of the     none
       workload's cycles (plan, section "Power")
=====  ========================================================  ==========================================

Release 1.6 closes or covers the cases of its review:

=====  ========================================================  ==========================================
case   what release 1.6 did                                      cover
=====  ========================================================  ==========================================
63     the SRAM's setup and hold times take its 10% derate       the top's sign-off timing (R61): into the
       (commit 0f95a23)                                          SRAMs +64.4 ps setup at SS, +17.6 ps hold
                                                                 at FF by the flow's reading
64     the plan's figure follows the layout                      the top's sign-off timing; the hold
                                                                 buffers on the shared word are counted
                                                                 by no check
65     the plan's sentence follows the RTL; the RTL comment      the top's sign-off timing, item
       stays until the next RTL change, since release 1.6's      setup/func/SS: +5.5 ps on
       RTL is release 1.5's                                      ``m_axis1_tready`` to the count (R61)
66     the tile's drop analysis fails over 1%, both analyses     sign-off's ir check (R61: 0.15% tile,
       follow their constraints, and the plan gives the drops    0.90% top); ``make power-sources-check``
67     the integration notes give 8.75 ns and the measured       open: the settling time is not reported
       2.5 ns                                                    with each layout, and the multicycle rests
                                                                 on the SoC's protocol
68     the plan gives the measured parts of the skew             flat timing (R61: 99.7 ps at SS, 71.9 at
                                                                 FF)
69     the plan names the port-register limit that follows the   sign-off's clocks check (R61: 13.8 ps in
       period                                                    the tile, 13.5 at the top, of 31.25)
70     the plan's figure follows the layout                      the top's clock insertion report
71     each sentence names its grade                             none needed beyond the documents
72     flat timing runs from a committed tree in ``make          R61, from a fresh clone
       signoff``
73     the plan's figures follow the reports                     none needed beyond the documents
=====  ========================================================  ==========================================

Results of the runs
-------------------

=====  =========================================================================  =====
id     result                                                                     run
=====  =========================================================================  =====
DR-9   no gcell above its track count at global route, at most 182 M6 nets over   R03
       one SRAM against the plan's 850
DR-10  all 256 crossbar pairs close flat, worst setup +45.4 ps at SS and worst    R11
       hold +32.4 ps at FF
DR-11  port to the latest tile clock pin 299 ps at SS against 320 ps in the       R11
       layout's report, port to any flop 520 ps against 640 ps in flat timing
DR-12  8,010 flops and 26,450 cells a tile                                        R01
DR-13  27,541 cells of the top's own logic before the layout's repeaters, and     R01
       NUM_TILES kept at 12
=====  =========================================================================  =====

The bench runs named in the table for cases DR-1 to 15 all pass (run R07). The
tile bench run of case 16 passed within the tile's sign-off of run R20, where it
caught the mutant that case 16 describes.
