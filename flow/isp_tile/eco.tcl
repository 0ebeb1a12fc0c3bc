source [file join [file dirname [info script]] setup.tcl]

read_stage $pnr_dir/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# Hold and setup are repaired on the extracted wires; the nets that change are routed again.
# The constraints follow the wires, as at the top, so that the port budgets take
# their reference register from extracted clock arrivals.
extract_for_timing $pnr_dir/5_route.def $pnr_dir/5_route.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The nets that this repair changes are routed again after it, which moved the tile's
# final reading by up to 0.5 ps, so the repair aims past the margin by an allowance.
set eco_aim_ps [expr {$setup_margin_ps + $eco_allowance_ps}]
set before [net_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_aim_ps -skip_vt_swap
repair_timing -recover_power 100 -setup_margin $eco_aim_ps
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_aim_ps
detailed_placement
puts "ECO: [unroute_changed_nets $before] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/6_final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTED TIMING
# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
extract_for_timing $pnr_dir/6_final.def $pnr_dir/6_final.spef
report_stage 6_final
check_final_margin 6_final
report_clock_latency -corner $setup_corner -digits 1 >> $pnr_dir/6_final.rpt
report_clock_latency -corner $hold_corner -digits 1 >> $pnr_dir/6_final.rpt
