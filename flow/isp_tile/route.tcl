source [file join [file dirname [info script]] setup.tcl]

read_stage $pnr_dir/4_clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -global_routing}

# POWER
# Cells with slack beyond the margin are made smaller
repair_timing -recover_power 100 -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement -verbose

save_stage 5_route
report_stage 5_route
