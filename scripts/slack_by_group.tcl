proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting GROUP_LEVEL ""]
set mode [input_setting GROUP_MODE func]
set stage [input_setting GROUP_STAGE 6_final]
if {$level ni {isp_tile isp_top} || $mode ni {func shift}} {
  error "GROUP_LEVEL must be isp_tile or isp_top and GROUP_MODE func or shift, not '$level' and '$mode'"
}
if {$stage ni {3_place 4_clock 5_route 6_final}} {
  error "GROUP_STAGE must be 3_place, 4_clock, 5_route or 6_final, not '$stage'"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set level_pnr [file normalize [input_setting GROUP_PNR_DIR build/$level/pnr]]
set tile_views [file normalize [input_setting GROUP_TILE_VIEWS build/isp_tile/views]]
set out_file [file normalize [input_setting GROUP_OUT build/groups/${level}_${stage}_$mode.txt]]
set routed [expr {$stage in {5_route 6_final}}]
set inputs [list $level_pnr/$stage.odb]
if {$routed} {
  lappend inputs $level_pnr/$stage.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# FLOW SETTINGS
# The level's own settings, with the stage's folder and the mode's constraints
set tool_hooks [input_setting LAYOUT_TOOL_HOOKS ""]
if {$tool_hooks eq "" || ![file readable $tool_hooks]} {
  error "LAYOUT_TOOL_HOOKS does not name a readable file ('$tool_hooks'), so delays cannot be calculated as in the flow"
}
set level_key [string toupper $level]
set ::env(${level_key}_PNR_DIR) $level_pnr
set ::env(${level_key}_SDC) $root/constraints/${level}_$mode.sdc
set ::env(ISP_TILE_VIEWS_DIR) $tile_views
set ::env(THREADS) [input_setting GROUP_THREADS 4]
source $root/flow/$level/setup.tcl

# STAGE
# Ideal clocks before the tree, estimated parasitics before routing
if {$level eq "isp_tile"} {
  read_stage $pnr_dir/$stage.odb
} else {
  load_stage $stage
}
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $pnr_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# GROUPS
# Each group is a set of endpoints, optionally narrowed by startpoints; names are the
# flat netlist's, with escapes removed. The first group that matches takes an endpoint.
proc name_of {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc matching_pins {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[regexp $pattern [name_of $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set register_ends [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]]
set register_starts [all_registers -clock_pins]
if {$level eq "isp_tile"} {
  set groups {
    "clock-gate enables"       {end {/ENA$}}
    "input register"           {end {^input_}}
    "window"                   {end {window_array}}
    "contexts"                 {end {\.registers\.}}
    "configuration bus"        {end {^(bus_|reset_|stage1_stream|checking)}}
    "pre-adder"                {end {^preadd\.}}
    "MAC lanes"                {end {^mac\.(product|total)}}
    "rounding and saturation"  {end {^mac\.}}
    "ALU"                      {end {^alu\.}}
    "lookup"                   {end {^lookup\.}}
    "format and output"        {end {^(output_format|link_out)}}
    "output ports"             {port out}
  }
} else {
  # The tiles' and SRAMs' pins are endpoints and startpoints by their views
  set macros [get_cells -filter "ref_name == $::tile_master || ref_name == $::sram_master"]
  set register_ends [concat $register_ends [get_pins -of_objects $macros -filter "direction == input"]]
  set register_starts [concat $register_starts [get_pins -of_objects $macros -filter "direction == input"]]
  set groups {
    "SRAM clock gates"         {end {u_(sram|address)_gate\.gate/ENA$}}
    "clock-gate enables"       {end {/ENA$}}
    "tile to crossbar"         {end {^u_crossbar\.} start {^g_tile\[}}
    "crossbar to tile"         {end {^g_tile\[\d+\]\.u_tile/link_in} start {^u_crossbar\.}}
    "crossbar, all paths"      {end {^u_crossbar\.}}
    "configuration to tiles"   {end {^g_tile\[\d+\]\.u_tile/(cfg_|rst_n)}}
    "tile pins, all paths"     {end {^g_tile\[}}
    "into SRAMs"               {end {u_sram\.u_sram/}}
    "out of SRAMs"             {end {.} start {u_sram\.u_sram/}}
    "line buffers"             {end {^g_channel}}
    "decoder"                  {end {^u_cfg_decoder}}
    "stream inputs"            {end {^u_input_stage}}
    "stream outputs"           {end {^u_output_stage}}
    "errors and reset"         {end {^u_(error|reset)}}
    "output ports"             {port out}
  }
}

# WORST PATH OF A GROUP
# Logic depth, cell and wire delay, the largest fanout, the SLVT cells and the
# clocks' arrivals of the group's worst path
proc path_summary {path_end} {
  set cells 0
  set slvt 0
  set cell_ps 0.0
  set wire_ps 0.0
  set fanout_max 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_ps [expr {$cell_ps + $delay}]
        incr cells
        if {[string match *_SL [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr slvt
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
          set fanout_max [expr {max($fanout_max, $fanout)}]
        }
      } else {
        set wire_ps [expr {$wire_ps + $delay}]
      }
    }
    set previous $arrival
  }
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set launch -
  sta::with_output_to_variable text {
    report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] -path_delay max \
      -corner $::corner_setup -format full_clock_expanded -digits 1
  }
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*\S+\s+(\S+)\s+\^\s+\S+/(?:CLK|clk)\s} $line -> time]} {
      set launch $time
    }
  }
  return [list $cells $slvt $cell_ps $wire_ps $fanout_max $launch $capture]
}

# READINGS
set corner_setup $setup_corner
set corner_hold $hold_corner
set rows {}
set details {}
set taken {}
foreach {group rule} $groups {
  # A group narrowed by its startpoints leaves its endpoints to the groups after it
  set narrowed [dict exists $rule start]
  if {[dict exists $rule port]} {
    set ends [all_outputs]
  } else {
    set ends {}
    foreach pin [matching_pins $register_ends [dict get $rule end]] {
      if {![dict exists $taken [get_full_name $pin]]} {
        lappend ends $pin
        if {!$narrowed} {
          dict set taken [get_full_name $pin] 1
        }
      }
    }
  }
  if {[llength $ends] == 0} {
    error "group '$group' has no endpoint"
  }
  set options [list -to $ends]
  if {$narrowed} {
    set starts [matching_pins $register_starts [dict get $rule start]]
    if {[llength $starts] == 0} {
      error "group '$group' has no startpoint"
    }
    lappend options -from $starts
  }
  set setup_paths [find_timing_paths -path_delay max -corner $corner_setup -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}$options]
  set failing [llength $setup_paths]
  set worst [lindex [find_timing_paths -path_delay max -corner $corner_setup -group_path_count 1 {*}$options] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner $corner_hold -group_path_count 1 {*}$options] 0]
  if {$worst eq ""} {
    lappend rows [list $group [llength $ends] - - - - - - - - - - - -]
    continue
  }
  lassign [path_summary $worst] cells slvt cell_ps wire_ps fanout launch capture
  set hold_slack [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]
  lappend rows [list $group [llength $ends] [format %.1f [get_property $worst slack]] $failing $hold_slack \
    $cells $slvt [format %.0f $cell_ps] [format %.0f $wire_ps] $fanout [expr {$launch eq "-" ? "-" : [format %.0f $launch]}] [format %.0f $capture] \
    [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]]
  lappend details $group $worst
}

# RESULTS
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "# $level $stage $mode, [file normalize $pnr_dir/$stage.odb], setup at $corner_setup, hold at $corner_hold"
puts $channel [join {group endpoints setup_ps failing hold_ps cells slvt cell_ps wire_ps fanout launch_ps capture_ps startpoint endpoint} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
set report [file rootname $out_file].paths
file delete $report
foreach {group path_end} $details {
  set channel [open $report a]
  puts $channel "== $group"
  close $channel
  report_checks -to [get_property $path_end endpoint] -from [get_property $path_end startpoint] -path_delay max \
    -corner $corner_setup -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
}
puts "groups: [llength $rows] written to $out_file"
