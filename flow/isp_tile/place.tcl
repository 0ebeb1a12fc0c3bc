source [file join [file dirname [info script]] setup.tcl]

read_stage $pnr_dir/2_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
set chain_lengths [stitch_scan_chains $scan_chains $scan_band_height \
  $scan_in_port $scan_out_port $synchronizer_pattern $pnr_dir/scan_chains.txt]
puts "scan chains: $chain_lengths"

# SPARE ISLANDS
# After the chains are stitched, so that no spare flop joins one
set spare_points [spare_grid_points $spare_columns [spare_row_y_lines $spare_grid_rows]]
set core [[ord::get_db_block] getCoreArea]
set spare_pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $spare_columns}]
set spare_pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $spare_grid_rows}]
lassign [insert_spare_islands $spare_points $spare_cells [port_net $clock_port] \
  [expr {$spare_pitch_x / 2}] [expr {$spare_pitch_y / 2}] $pnr_dir/spare_islands.txt] islands dropped
puts "spare islands: $islands placed, $dropped dropped"
if {$islands != $spare_islands} {
  error "spare islands: $islands placed where the plan has $spare_islands"
}

# DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
repair_design
detailed_placement

# SETUP WITH IDEAL CLOCKS
estimate_parasitics -placement
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -placement}

improve_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
