source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clocking.tcl]

load_stage 5_route
set_routing_resources
set_extraction_rules_file $platform/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the extracted wires. The fill leaves room for the new
# cells and comes back before the changed nets are routed again.
extract_for_timing $pnr_dir/5_route.def $pnr_dir/5_route.spef

# The constraints come after the wires, as in sign-off, because the port budgets
# take their reference register from the clock arrivals at the time they are read.
# Read before the wires, the reference moved the port paths by up to 7.6 ps (R56).
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set before [net_snapshot]
remove_fillers
global_route -start_incremental

# TILE PINS
# The builder leaves the tile pins some 16 ps apart and the tiles' flops ahead of the
# top's registers, which only the routed wires show: on the clock stage's estimates the
# top's registers read 40 ps later than routed. Each tile pin's leaf buffer is sized
# here, with a buffer ahead of it where sizing is not enough, so that the tile's flops
# sit in the middle of the top registers' wider window. A buffer put in here has no
# extracted wires until the end of this stage and is timed on its pins alone.
set tile_table [clock_tree_path_table $tile_views_dir/isp_tile_$setup_corner.lib $clock_port max]
set tile_target [expr {[top_registers_late] - $tile_lead_ps}]
puts [format "tile pins: latest tile flop aimed at %.1f ps" $tile_target]
foreach row [balance_tile_pins $tile_table $tile_target 6.0 $clock_slew_target_ps $tile_leaf_masters \
    [lindex $clock_buffers 0]] {
  puts $row
}

# The nets that this repair changes are routed again after it, which moved the tile's
# final reading by up to 0.5 ps, so the repair aims past the margin by an allowance.
set eco_aim_ps [expr {$setup_margin_ps + $eco_allowance_ps}]
repair_setup_lvt_first $eco_aim_ps $slvt_cap_pct {}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_aim_ps
set_dont_use $hold_cells
detailed_placement
filler_placement $fill_cells
global_connect
puts "ECO: [unroute_changed_nets $before] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/6_final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $pnr_dir/6_final_antennas.rpt
check_placement -verbose

# EXTRACTED TIMING
# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
extract_for_timing $pnr_dir/6_final.def $pnr_dir/6_final.spef
report_stage 6_final
check_final_margin 6_final
file delete $pnr_dir/6_final_paths.rpt
report_path_kinds $pnr_dir/6_final_paths.rpt
