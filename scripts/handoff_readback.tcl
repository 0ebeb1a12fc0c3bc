proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting HANDOFF_LEVEL ""]
set mode [input_setting HANDOFF_MODE ""]
set view_corner [input_setting HANDOFF_CORNER ""]
if {$level ni {isp_tile isp_top} || $mode ni {func func667 shift} || $view_corner ni {SS TT FF}} {
  error "HANDOFF_LEVEL, HANDOFF_MODE and HANDOFF_CORNER must name a level, func, func667 or shift and SS, TT or FF,\
    not '$level', '$mode' and '$view_corner'"
}
set handoff_dir [input_setting HANDOFF_DIR build/handoff]
set out_dir [input_setting HANDOFF_READBACK_DIR $handoff_dir/readback]
set platform [input_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set run ${level}_${mode}_$view_corner
set block_lef $handoff_dir/$level/$level.lef
set block_lib $handoff_dir/$level/${level}_$view_corner.lib
set sdc_file $handoff_dir/$level/${level}_$mode.sdc
foreach file [list $block_lef $block_lib $sdc_file] {
  if {![file readable $file]} {
    error "missing hand-off file $file"
  }
}
file mkdir $out_dir

# KIT
# The kit's cells give the driving cell, and the SRAM's view the cells that the top's
# derate names
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set liberty_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_211120.lib.gz
  }
}
read_liberty $liberty_dir/fakeram_256x128.lib

# BLOCK VIEWS
# From here on the session log must hold no warning: the driver reads it after this line
puts "handoff readback: hand-off views from here"
read_lef $block_lef
read_liberty $block_lib

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$block_lef has no macro $level"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# Liberty bits against LEF pins, buses taken bit by bit
set lib_cells [get_lib_cells -quiet */$level]
if {[llength $lib_cells] != 1} {
  error "[llength $lib_cells] Liberty cells named $level, not one"
}
set lib_names [lmap pin [get_lib_pins */$level/*] { get_name $pin }]
set lib_pins [dict create]
foreach pin [get_lib_pins */$level/*] {
  set name [get_name $pin]
  if {[lsearch -glob $lib_names "$name\\\[*"] >= 0} continue
  dict set lib_pins $name [get_property $pin direction]
}
set pin_mismatches {}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    lappend pin_mismatches "$name in the LEF only"
  } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    lappend pin_mismatches "$name [dict get $lef_pins $name] in the LEF, [dict get $lib_pins $name] in the Liberty"
  }
}
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend pin_mismatches "$name in the Liberty only"
  }
}

# WRAPPER
# One instance of the block, every pin on a port of the same name
set buses [dict create]
foreach name [dict keys $lef_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name {}
  } else {
    error "LEF pin $name is neither a name nor a bus bit"
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set indices [lsort -integer [dict get $buses $base]]
  if {[llength $indices] == 0} {
    set direction [dict get $lef_pins $base]
    set range ""
  } else {
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 != [llength $indices]} {
      error "bus $base has gaps: [llength $indices] bits from $low to $high"
    }
    set direction [dict get $lef_pins "$base\[$low\]"]
    set range " \[$high:$low\]"
  }
  lappend declarations "  $direction$range $base;"
  lappend connections "    .$base\($base\)"
}
set wrapper_file $out_dir/${level}_wrapper.v
set channel [open $wrapper_file w]
puts $channel "module ${level}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design ${level}_wrapper

# CONSTRAINTS
# The hand-off SDC in a session without the sign-off procedures
set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
if {$procedures ne ""} {
  error "the session has the sign-off procedures $procedures"
}
set ::corner $view_corner
puts "handoff readback: reading $sdc_file"
read_sdc $sdc_file
puts "handoff readback: read $sdc_file"
set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
if {$procedures ne ""} {
  error "$sdc_file brings in the sign-off procedures $procedures"
}

# CLOCKS
set clock_periods [lmap clock [all_clocks] { list [get_name $clock] [format %.1f [get_property $clock period]] }]

# TIMING
proc worst_slack {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${run}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${run}_hold.rpt

# Unconstrained endpoints, one a line under the report's header
set unconstrained_file $out_dir/${run}_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file r]
set unconstrained {}
set header ""
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set header $count
  } elseif {$header ne "" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend unconstrained $endpoint
  } else {
    error "$unconstrained_file: unexpected line '$line'"
  }
}
close $channel
if {$header ne "" && $header != [llength $unconstrained]} {
  error "$unconstrained_file: the header gives $header endpoints, the list [llength $unconstrained]"
}

# RECORD
set channel [open $out_dir/$run.txt w]
puts $channel "level $level"
puts $channel "mode $mode"
puts $channel "corner $view_corner"
puts $channel "lef $block_lef"
puts $channel "liberty $block_lib"
puts $channel "sdc $sdc_file"
puts $channel "wrapper $wrapper_file"
puts $channel "clocks [llength $clock_periods]"
foreach pair $clock_periods {
  puts $channel "clock_period_ps [join $pair { }]"
}
puts $channel "pins [dict size $lef_pins]"
puts $channel "pin_mismatches [llength $pin_mismatches]"
foreach mismatch $pin_mismatches {
  puts $channel "pin_mismatch $mismatch"
}
puts $channel "worst_setup_ps $setup"
puts $channel "worst_hold_ps $hold"
puts $channel "unconstrained_endpoints [llength $unconstrained]"
foreach endpoint [lrange $unconstrained 0 9] {
  puts $channel "unconstrained $endpoint"
}
close $channel
puts "handoff readback: wrote $out_dir/$run.txt"
