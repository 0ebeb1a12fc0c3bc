# DESIGN
set design isp_tile
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
source [file join $root flow common procs.tcl]

set netlist [setting ISP_TILE_NETLIST $root/build/isp_tile/synth/isp_tile.v]
set sdc_file [setting ISP_TILE_SDC $root/constraints/isp_tile.sdc]
set views_sdc_file [setting ISP_TILE_VIEWS_SDC $root/constraints/isp_tile_views.sdc]
set pnr_dir [setting ISP_TILE_PNR_DIR $root/build/isp_tile/pnr]
set views_dir [setting ISP_TILE_VIEWS_DIR $root/build/isp_tile/views]
file mkdir $pnr_dir $views_dir

set_thread_count [setting THREADS 8]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270

# LVT carries the design; SLVT is loaded for repair by slack and capped at 35% of cells
set vt_flavors {L SL}
set slvt_cells *_ASAP7_75t_SL
set slvt_cap_pct 35
set corner_libs {
  SS {220123 220122 211120}
  FF {220123 220122 211120}
  TT {220123 220122 211120}
}
set setup_corner SS
set hold_corner FF

set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICGx*DC*}

# FLOORPLAN
# The width makes the top 1.6:1. The top is 6 w + 5 x 11.664 + 2 x 5 um wide and
# 2 h + 144.99 + 2 x 5.13 um tall (channels, spine and margins of its floorplan), and
# the core holds the scan netlist at 68%: (w - 1.728) (h - 2.16) = 5,094.6 / 0.68 um2.
# Together they give w = 81.35 and h = 96.26 um. The width is rounded to 188 steps of
# 0.432 um (site, M3 and M5 pitches) and the height follows in whole rows.
set tile_width 81.216
set height_step $row_height
set core_margin_x 0.864
set core_margin_y 1.080
set core_width [expr {$tile_width - 2 * $core_margin_x}]
set target_utilization 0.68

# The outline is frozen at 96.66 um, release 1.1's; empty derives the height from the
# netlist at the target utilization
set tile_height [setting ISP_TILE_HEIGHT 96.660]

set tap_distance 25

# PINS
# Every signal pin sits on the south edge, facing the spine in both rows
set pin_layer M5
set pin_edge_margin 1.728
set pin_length 0.384

# POWER GRID
# Fed from the top's M7 straps 10.8 um apart, the drop lay in the M6 straps between
# feeds, most at an edge that no M7 strap falls near, and in the M5 to M6 vias. M6
# pairs every 2.7 um halve each strap's current, and 0.216 um M5 straps take four cuts
# a crossing in place of two. The M5 pairs are centred in the core, so that no edge is
# left without a pair within half a pitch.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 2.700}
lassign [dict values $m5_strap] m5_width m5_spacing m5_pitch
set m5_pair_width [expr {2 * $m5_width + $m5_spacing}]
set m5_pairs [expr {int(floor(($core_width - $m5_pair_width) / $m5_pitch)) + 1}]
dict set m5_strap offset [format %.3f \
  [expr {($core_width - ($m5_pairs - 1) * $m5_pitch - $m5_pair_width + $m5_width) / 2}]]
set m6_strap {width 0.288 spacing 0.096 pitch 2.700 offset 0.513}
set supply_pin_layer M6

# STATIC DROP
# The grid is fed as in the top, where M7 straps cross the tile's M6 supply pins
set ir_corner TT
set ir_limit_pct 1.0
set ir_supply_v 0.70
set ir_input_activity 0.2
set top_feed {layer M7 width 0.544 spacing 0.320 pitch 10.8}
set phase_step 2.7

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.74

# Repair aims 2 ps past zero at every stage, the extracted one too, and takes SLVT
# cells where LVT can't reach that. On release 1.6's first layouts sign-off reads a
# tile endpoint at most 0.64 ps worse than the flow and flat timing 0.05 ps (run
# R59), taken up to 1 ps with 1 ps for the movement between layouts.
set setup_margin_ps 2
set eco_allowance_ps 2

# SCAN
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 4.32
set synchronizer_pattern {*sync*}

# SPARES
# Islands of the plan's mix on a grid of 4 x 6 over the core, each point's island
# within half a pitch of it; a row of an island starts with the tie of its inputs
set spare_rows {
  {TIELOx1 SDFHx1 SDFHx1 INVx2 INVx2 INVx2}
  {TIELOx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1}
}
set spare_cells [lmap row $spare_rows {lmap cell $row {string cat $cell _ASAP7_75t_L}}]
set spare_columns 4
set spare_grid_rows 6
set spare_islands 24
set spare_reach_um 20

# CLOCK
# The tree is built of SLVT buffers: the 5% derates spread early and late arrivals
# by about 15% of the insertion delay, so a faster tree has less skew. Buffers of
# x4 to x12 and leaves aimed at 60 ps at SS (36 ps at TT, under the 60 ps limit) took
# the tree from 2.83 to about 2.0 mW on the workload (run R42); with x12 and x16f
# at 50 ps it was the tile's largest consumer. Leaves at 70 ps saved 0.23 mW more,
# but the tile's configuration inputs then needed 13 ps more setup at its pins, and
# the top's configuration bus missed by 29 ps (run R44). The builder's skew limit is
# 40 ps of the tile's 60 ps share: at 10 ps it balanced the small gated branches of
# the context registers with chains of delay buffers, 786 tree buffers against 419 at
# 40 ps, and the tile drew 0.44 mW more (run R50).
set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_slew_target_ps 60
set clock_skew_target_ps 40
# With wires extracted as sign-off extracts them, the router reads the tile's hold
# within 0.82 ps of sign-off on release 1.5's layouts (run R56) and 0.28 ps at FF on
# release 1.6's first (R59), so the final stage stops under 2 ps, that taken up to
# 1 ps with 1 ps for the movement between layouts, and repair aims 2 ps above it.
set hold_margin_ps 4
set hold_floor_ps 2

# ROUTING
set routing_adjustment 0.25

# FINISH
# Each flavor fills with its own cells, as a gap must keep the implant of its row
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# VIEWS
set clock_tree_stages {4_clock 5_route 6_final}
set routed_stages {5_route 6_final}
