source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocking.tcl]

# One corner a session, so that every arrival read below is that corner's. The limits
# are held on the routed layout timed on extracted wires; a stage timed on estimated
# wires is reported only.
set corner [setting REPORT_CORNER $setup_corner]
set stage [setting REPORT_STAGE 4_clock]
set enforce [setting REPORT_ENFORCE 1]

read_corner_libraries $corner
read_macro_libraries $corner
read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $pnr_dir/$stage.spef]} {
  read_spef $pnr_dir/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set tile_lib $tile_views_dir/isp_tile_$corner.lib
set inside_min [clock_tree_path_table $tile_lib $clock_port min]
set inside_max [clock_tree_path_table $tile_lib $clock_port max]

# ARRIVALS
# Early and late arrivals of the rising edge, derates included, from the clock port
set tile_rows {}
set flop_early {}
set flop_late {}
set branch_late {}
foreach inst [lsort -command by_index [instances_of $tile_master]] {
  set pin [get_pins "[$inst getName]/$clock_port"]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  set first [expr {$early + [table_value $inside_min [get_property $pin slew_min_rise]]}]
  set last [expr {$late + [table_value $inside_max [get_property $pin slew_max_rise]]}]
  lappend tile_rows [list [$inst getName] $early $late [expr {$first - $early}] [expr {$last - $late}] $first $last]
  lappend flop_early $first
  lappend flop_late $last
  lappend branch_late $late
}

set top_early {}
set top_late {}
set top_middle {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  lappend top_early $early
  lappend top_late $late
  lappend top_middle [expr {($early + $late) / 2}]
}
if {[llength $top_late] == 0} {
  error "no top register found"
}

set sram_early {}
set sram_late {}
foreach inst [instances_of $sram_master] {
  set pin [get_pins "[$inst getName]/clk"]
  lappend sram_early [clock_arrival $pin min]
  lappend sram_late [clock_arrival $pin max]
}

# FIGURES AGAINST THE LIMITS
proc lowest {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc highest {values} {
  return [tcl::mathfunc::max {*}$values]
}

set all_early [concat $flop_early $top_early]
set all_late [concat $flop_late $top_late]
set insertion [highest $all_late]
set skew [expr {[highest $all_late] - [lowest $all_early]}]
set branch [highest $branch_late]
set inside [highest [lmap row $tile_rows {lindex $row 4}]]
set checks [list \
  "insertion, port to any flop" $insertion $clock_insertion_cap_ps \
  "skew, all flops" $skew $clock_skew_cap_ps \
  "port to tile clock pin" $branch $tile_branch_budget_ps \
  "inside a tile" $inside $tile_insertion_cap_ps \
]

set report $pnr_dir/${stage}_insertion_$corner.rpt
set out [open $report w]
puts $out "clock insertion at $corner, stage $stage, in ps: early and late arrivals of the rising edge from"
puts $out "the clock port, derates included; inside a tile from its timing view at the pin's slew;"
puts $out [expr {[file exists $pnr_dir/$stage.spef] ? "wires extracted" : "wires estimated"}]
puts $out ""
puts $out [format "%-22s %8s %8s %8s %8s %8s %8s" tile "pin ear" "pin late" "in min" "in max" "flop ear" "flop lat"]
foreach row $tile_rows {
  puts $out [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts $out ""
puts $out [format "%-22s %8d registers: early %.1f to %.1f, late %.1f to %.1f, mean midway %.1f" "top registers" \
  [llength $top_late] [lowest $top_early] [highest $top_early] [lowest $top_late] [highest $top_late] \
  [expr {[tcl::mathop::+ {*}$top_middle] / [llength $top_middle]}]]
puts $out [format "%-22s %8d clock pins: early %.1f to %.1f, late %.1f to %.1f" "SRAMs" \
  [llength $sram_late] [lowest $sram_early] [highest $sram_early] [lowest $sram_late] [highest $sram_late]]
puts $out [format "%-22s %8.1f ps, latest late less earliest early" "skew, top registers" \
  [expr {[highest $top_late] - [lowest $top_early]}]]
puts $out ""
set missed {}
foreach {name value limit} $checks {
  set verdict [expr {$value <= $limit ? "within" : "OVER"}]
  puts $out [format "%-30s %7.1f ps  %-6s %d" $name $value $verdict $limit]
  if {$value > $limit} {
    lappend missed $name
  }
}
close $out
puts [exec cat $report]

if {[llength $missed] > 0 && $enforce} {
  error "clock at $corner over its limit: [join $missed {, }]"
}
