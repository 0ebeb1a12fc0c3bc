source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 4_clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_resources

# GLOBAL ROUTE
# The spine is judged first: global routing stops here on any overflow, so no
# congested design reaches the detailed router.
set report $pnr_dir/5_route_spine.rpt
file delete $report $pnr_dir/5_route_congestion.rpt
global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt
report_sram_band_wires $report
if {[file exists $pnr_dir/5_route_congestion.rpt]} {
  report_congestion_map $pnr_dir/5_route_congestion.rpt $report
} else {
  set out [open $report a]
  puts $out "overflow: none"
  close $out
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -global_routing}

# POWER
# Cells with slack beyond the margin are made smaller
repair_timing -recover_power 100 -setup_margin $setup_margin_ps
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# FILL
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
# M8 and M9 carry the block's supply and get no signal. The kit's technology LEF has
# no antenna rules and the kit no diode cell, so the antenna check can only confirm
# that nothing is found.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $pnr_dir/5_route_antennas.rpt
check_placement -verbose

save_stage 5_route
report_stage 5_route
file delete $pnr_dir/5_route_paths.rpt
report_path_kinds $pnr_dir/5_route_paths.rpt
