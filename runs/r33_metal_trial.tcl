source [file join [file dirname [info script]] .. flow isp_tile setup.tcl]
set work [setting TRIAL_DIR $root/build/metal_trial]
file mkdir $work
read_stage $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# TARGET
# The functional flop nearest island 05 whose D is driven by a plain gate
set island_inv [$block findInst spare_05_inv_0]
set island_box [$island_inv getBBox]
set ix [$island_box xMin]
set iy [$island_box yMin]
set best {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set dist [expr {abs($x - $ix) + abs($y - $iy)}]
  if {$best eq "" || $dist < [lindex $best 0]} { set best [list $dist $inst] }
}
lassign $best dist flop
set d_iterm [$flop findITerm D]
set d_net [$d_iterm getNet]
puts "trial: [$flop getName] D on [$d_net getName], [expr {$dist / 1000.0}] um from spare_05_inv_0"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -through [get_pins "[$flop getName]/D"] -digits 1 -format end
report_checks -path_delay min -through [get_pins "[$flop getName]/D"] -digits 1 -format end
puts "trial before: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# PLACEMENT BEFORE
set before_places {}
foreach inst [$block getInsts] {
  lappend before_places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
set snapshot [net_snapshot]

# METAL CHANGE
# The inverter's input leaves its tie net for the flop's data net, and its output
# takes the flop's D: the flop now stores the complement
set tie_net [[$island_inv findITerm A] getNet]
$island_inv setDoNotTouch 0
$tie_net setDoNotTouch 0
set new_net [odb::dbNet_create $block trial_inverted_d]
[$island_inv findITerm A] disconnect
[$island_inv findITerm A] connect $d_net
$d_iterm disconnect
$d_iterm connect $new_net
[$island_inv findITerm Y] connect $new_net
$tie_net setDoNotTouch 1
$island_inv setDoNotTouch 1

# ROUTING
global_route -start_incremental
puts "trial: [unroute_changed_nets $snapshot] nets unrouted"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $work/trial_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# PLACEMENT AFTER
set changed 0
set index 0
foreach inst [$block getInsts] {
  set now "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  if {$now ne [lindex $before_places $index]} { incr changed; puts "changed: $now" }
  incr index
}
puts "trial: [llength $before_places] instances, $changed changed in master, place, orientation or status"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -through [get_pins "[$flop getName]/D"] -digits 1 -format end
report_checks -path_delay min -through [get_pins "[$flop getName]/D"] -digits 1 -format end
puts "trial after: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
odb::write_def $block $work/trial.def
