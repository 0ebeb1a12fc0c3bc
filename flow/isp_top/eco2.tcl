source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $root flow metal_eco.tcl]

# The start is release 1.2's final database; the tile views are the patched tile's
set start_dir [setting ECO_START_DIR $root/build/isp_top/pnr]
set corners [list $setup_corner $hold_corner]
read_corner_libraries $corners
read_macro_libraries $corners
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_propagated_clock [all_clocks]
set_routing_resources
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set cells_before [cell_snapshot]
set nets_before [net_snapshot]

# The global router records the edits between the start and the end of its
# incremental mode. Its guides for the changed nets are held to M2 and M3; with guides
# on every signal layer the detailed router also moved neighbouring nets in a trial.
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -start_incremental

# ODD GEOMETRY REFUSAL
# _25187_ is the decoder's WIDTH or HEIGHT outside its range, and _25188_ its
# complement, each used only where a geometry data word is decoded (target register
# 0 to 2). An odd word is refused for registers 0 and 1, where bit 1 of the register
# pointer is low: net36224 is the word's bit 0 (buffered) and net16163 the pointer's
# bit 1 inverted. Island 24's AO22 and AOI22 give the new term and its complement, with
# both inputs of their first pair on the old term.
set spares {spare_24_ao22_0 spare_24_aoi22_0}
set tie_nets {spare_24_low_1}
eco_set_dont_touch 0 $spares $tie_nets

eco_connect spare_24_ao22_0 A1 _25187_
eco_connect spare_24_ao22_0 A2 _25187_
eco_connect spare_24_ao22_0 B1 net36224
eco_connect spare_24_ao22_0 B2 net16163
eco_connect spare_24_ao22_0 Y eco2_geometry_outside

eco_connect spare_24_aoi22_0 A1 _25187_
eco_connect spare_24_aoi22_0 A2 _25187_
eco_connect spare_24_aoi22_0 B1 net36224
eco_connect spare_24_aoi22_0 B2 net16163
eco_connect spare_24_aoi22_0 Y eco2_geometry_inside

eco_connect _46196_ C eco2_geometry_outside
eco_connect _46197_ C eco2_geometry_outside
eco_connect _43680_ B eco2_geometry_inside

eco_set_dont_touch 1 $spares $tie_nets

# ROUTING
# As in the tile: the touched nets keep their wires, and the detailed router adds the
# branches and takes off the cut stubs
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
file delete $pnr_dir/6_final_paths.rpt
report_path_kinds $pnr_dir/6_final_paths.rpt
set paths $pnr_dir/eco2_paths.rpt
file delete $paths
foreach pin {_46196_/C _46197_/C _43680_/B} {
  report_checks -through [get_pins $pin] -corner $setup_corner -path_delay max \
    -fields {slew cap} -digits 1 >> $paths
  report_checks -through [get_pins $pin] -corner $hold_corner -path_delay min -digits 1 >> $paths
}
