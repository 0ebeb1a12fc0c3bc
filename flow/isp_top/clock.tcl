source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocking.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 3_place
set_routing_resources
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um); with it
# the builder adds levels that the wires do not need.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK GATES
# Each SRAM takes its clock from a gate beside it. The tree builder would give the
# gates a tree of their own, clocked well before the registers that talk to the
# SRAMs, so the gates' clock pins leave the clock net here and are driven from the
# register tree once it is built.
set sram_clock_pins {}
foreach sram [instances_of $sram_master] {
  set gate [driver_inst [[$sram findITerm clk] getNet]]
  if {$gate eq "NULL" || [$gate findITerm ENA] eq "NULL"} {
    error "[$sram getName]/clk is not driven by a clock gate"
  }
  lappend sram_clock_pins [$gate findITerm CLK]
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# TRUNKS
# The port lies on the spine's centre line, west of the SRAM band, so the port net
# rises in the west core margin to one trunk in each logic band. Each trunk runs east
# along its band's centre line to the die centre and takes the sinks on its side of
# the spine's centre line: its row of tiles, and the registers and clock gates of
# its half of the spine.
set srams [instances_of $sram_master]
set sram_low [tcl::mathfunc::min {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set sram_high [tcl::mathfunc::max {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] yMax]}]]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set spine_centre [expr {($core_low + $core_high) / 2}]
set trunk_width [ord::dbu_to_microns [[[ord::get_db] findMaster $clock_trunk_buffer] getWidth]]
set trunk_first_x [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}]
set trunk_last_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 - $trunk_width / 2}]

set port_net [[$block findBTerm $clock_port] getNet]
set north_sinks {}
set south_sinks {}
foreach iterm [$port_net getITerms] {
  if {[pin_y_um $iterm] >= $spine_centre} {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
  }
}

set trunk_nets [list $port_net]
set tree_roots {}
foreach {band y sinks} [list \
    north [expr {($sram_high + $core_high) / 2}] $north_sinks \
    south [expr {($core_low + $sram_low) / 2}] $south_sinks] {
  set nets [build_clock_trunk clock_trunk_$band $port_net $clock_trunk_buffer $clock_trunk_stages \
    $trunk_first_x $trunk_last_x $y]
  move_pins_to_net $sinks [lindex $nets end]
  lappend trunk_nets {*}[lrange $nets 0 end-1]
  lappend tree_roots [lindex $nets end]
  puts [format "trunk %s: %d stages at y %.2f, %d sinks" $band $clock_trunk_stages $y [llength $sinks]]
}
detailed_placement

# The trunk stays as placed: its cells and the nets between them are kept from the
# builder and from repair, and the tree starts at each trunk's last net.
set trunk_cells [get_cells clock_trunk_*]
foreach inst $trunk_cells {
  set_dont_touch $inst
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# The trunk wires keep the minimum width: the kit's vias must be as wide as the metal
# they join, and its width tables have no double width, so a wide rule was routed as
# a taper of minimum width.

# CLOCK GATES
# The gates sit in the tree, so they take its SLVT flavor. As LVT cells they were the
# slowest stage on every gated branch, and the latest registers of both levels lay
# behind them.
swap_flavor [clock_gates_of_flavor L] L SL

# TREE
# The builder balances the tiles by the insertion delay that their timing views give
# at the clock pin, so tile pins come that much ahead of the top's registers.
set_max_transition -clock_path $clock_slew_target_ps [all_clocks]
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}[clock_tree_tool_options $clock_skew_target_ps]
set_dont_use $slvt_cells
set_propagated_clock [all_clocks]

# A tile's clock pin lies in one narrow gcell at the tile's edge, where the builder's
# double-spacing rule took three tracks of one; the nets into the tiles keep the
# default rule.
foreach tile [instances_of $tile_master] {
  [[$tile findITerm $clock_port] getNet] setNonDefaultRule NULL
}

# Each SRAM gate's clock pin gets a buffer of its own, taken from above the nearest
# ungated leaf of the register tree. Hung on the leaf itself, the load made that leaf
# 30 ps late.
set sram_index 0
foreach iterm $sram_clock_pins {
  set leaf [nearest_ungated_leaf $iterm]
  lassign [drive_from_above_leaf $iterm $leaf $sram_clock_levels clock_sram_$sram_index] buffer source
  puts "[[$iterm getInst] getName]/CLK by [$buffer getName] from [$source getName], above [$leaf getName]"
  incr sram_index
}

# Port budgets count from the mean clock arrival, which the SDC reads off the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD
repair_setup_lvt_first $setup_margin_ps $slvt_cap_pct {estimate_parasitics -placement}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_clock
report_stage 4_clock
report_clock_latency -corner $setup_corner -digits 1 >> $pnr_dir/4_clock.rpt
report_clock_latency -corner $hold_corner -digits 1 >> $pnr_dir/4_clock.rpt
file delete $pnr_dir/4_clock_paths.rpt
report_path_kinds $pnr_dir/4_clock_paths.rpt
