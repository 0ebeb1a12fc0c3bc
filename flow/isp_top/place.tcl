source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# GLOBAL PLACEMENT
# The floorplan's regions hold each unit where the plan puts it during global placement
# only. They are removed afterwards, because the placer closes a region to all cells
# outside it, and repair buffers join none. A density of 0.3 spreads the crossbar over
# about half its region; at 0.6 its centre passed 100% of the routing that M6 can take.
set place_density [setting ISP_TOP_PLACE_DENSITY 0.3]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
set tiles [lsort -command by_index [instances_of $tile_master]]
set chain_lengths [stitch_top_scan_chains $tiles [expr {$top_scan_chains / 2}] $tile_scan_chains $scan_end_flops \
  $scan_band_height $scan_in_port $scan_out_port $synchronizer_pattern $pnr_dir/scan_chains.txt]
puts "top flops a chain: $chain_lengths"

# SPARE ISLANDS
# After the chains are stitched, so that no spare flop joins one
set core [[ord::get_db_block] getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set srams [instances_of $sram_master]
set sram_low [tcl::mathfunc::min {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set sram_high [tcl::mathfunc::max {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] yMax]}]]
set spare_lines [list [expr {($core_low + $sram_low) / 2}] [expr {($core_low + $core_high) / 2}] \
  [expr {($sram_high + $core_high) / 2}]]
set spare_points [spare_grid_points $spare_columns $spare_lines]
set spare_pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $spare_columns}]
lassign [insert_spare_islands $spare_points $spare_cells [port_net $clock_port] \
  [expr {$spare_pitch_x / 2}] $spare_reach_y_um $pnr_dir/spare_islands.txt] islands dropped
puts "spare islands: $islands placed, $dropped dropped"
if {$islands != $spare_islands} {
  error "spare islands: $islands placed where the plan has $spare_islands"
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -placement}
check_placement

save_stage 3_place
report_stage 3_place

source [file join [file dirname [info script]] reports.tcl]
file delete $pnr_dir/3_place_paths.rpt
report_path_kinds $pnr_dir/3_place_paths.rpt
