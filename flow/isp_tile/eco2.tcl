source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow metal_eco.tcl]

set start_dir [setting ECO_START_DIR $root/build/isp_tile/pnr]
read_stage $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set cells_before [cell_snapshot]
set nets_before [net_snapshot]

# The global router records the edits between the start and the end of its
# incremental mode. Its guides for the changed nets are held to M2 and M3; with guides
# on every signal layer the detailed router also moved neighbouring nets in a trial.
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -start_incremental

# MODE REFUSAL
# The mode gate's enable is AO32(stream write, address[3:0] == 0, address[7:4] == 0,
# !reset, !reset) in each stream. Island 06 gives both streams one qualified address
# term: OAI22 on the inverted bus data bits is the reserved setting, and the NOR2 of it
# with the inverted upper address term replaces that term at both AO32 inputs. The
# bus data flops give QN, so _00313_ to _00316_ are data[0] to data[3] inverted.
set spares {spare_06_oai22_0 spare_06_inv_0 spare_06_nor2_0}
set tie_nets {spare_06_low_0 spare_06_low_1}
eco_set_dont_touch 0 $spares $tie_nets

eco_connect spare_06_oai22_0 A1 _00314_
eco_connect spare_06_oai22_0 A2 _00313_
eco_connect spare_06_oai22_0 B1 _00316_
eco_connect spare_06_oai22_0 B2 _00315_
eco_connect spare_06_oai22_0 Y eco2_mode_reserved

eco_connect spare_06_inv_0 A _08197_
eco_connect spare_06_inv_0 Y eco2_upper_address_n

eco_connect spare_06_nor2_0 A eco2_upper_address_n
eco_connect spare_06_nor2_0 B eco2_mode_reserved
eco_connect spare_06_nor2_0 Y eco2_mode_address

eco_connect _29932_ A3 eco2_mode_address
eco_connect _29933_ A2 eco2_mode_address

eco_set_dont_touch 1 $spares $tie_nets

# ROUTING
# The touched nets keep their wires, and the detailed router adds the new branches and
# takes off the stubs of cut pins, on any signal layer. A layer cap on it would rip up
# every wire above the cap.
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/6_final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $pnr_dir/6_final_antennas.rpt

# NO CELL CHANGED
set cells_changed [compare_cells $cells_before]
set nets_changed [llength [lmap {name pins} [net_snapshot] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set name
}]]
puts "eco: $cells_changed cells added, removed, moved or resized; $nets_changed nets with new pins"
if {$cells_changed > 0} {
  error "eco: a metal-only patch changed cells"
}

# EXTRACTED TIMING
save_stage 6_final
extract_for_timing $pnr_dir/6_final.spef
report_stage 6_final
report_clock_latency -corner $setup_corner -digits 1 >> $pnr_dir/6_final.rpt
report_clock_latency -corner $hold_corner -digits 1 >> $pnr_dir/6_final.rpt
set paths $pnr_dir/eco2_paths.rpt
file delete $paths
foreach pin {_29932_/A3 _29933_/A2} {
  report_checks -through [get_pins $pin] -corner $setup_corner -path_delay max \
    -fields {slew cap} -digits 1 >> $paths
  report_checks -through [get_pins $pin] -corner $hold_corner -path_delay min -digits 1 >> $paths
}
