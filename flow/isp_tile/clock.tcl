source [file join [file dirname [info script]] setup.tcl]

read_stage $pnr_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um), on which
# the tree is routed; with it the builder adds levels that the wires do not need.
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK GATES
# The gates sit in the tree, so they take its SLVT flavor. As LVT cells they were the
# slowest stage on every gated branch, and the latest registers of both levels lay
# behind them.
swap_flavor [clock_gates_of_flavor L] L SL

# TREE
set_max_transition -clock_path $clock_slew_target_ps [all_clocks]
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}[clock_tree_tool_options $clock_skew_target_ps]
set_dont_use $slvt_cells
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which the SDC reads off the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_clock
report_stage 4_clock
report_clock_latency -corner $setup_corner -digits 1 >> $pnr_dir/4_clock.rpt
report_clock_latency -corner $hold_corner -digits 1 >> $pnr_dir/4_clock.rpt
report_clock_skew -setup -corner $setup_corner -digits 1 >> $pnr_dir/4_clock.rpt
report_clock_skew -hold -corner $hold_corner -digits 1 >> $pnr_dir/4_clock.rpt
