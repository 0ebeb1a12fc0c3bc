proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting ENDPOINT_LEVEL ""]
set mode [input_setting ENDPOINT_MODE ""]
if {$level ni {isp_tile isp_top} || $mode ni {func shift}} {
  error "ENDPOINT_LEVEL must be isp_tile or isp_top and ENDPOINT_MODE func or shift, not '$level' and '$mode'"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set level_pnr [file normalize [input_setting ENDPOINT_PNR_DIR build/$level/pnr]]
set tile_views [file normalize [input_setting ENDPOINT_TILE_VIEWS build/isp_tile/views]]
set out_file [file normalize [input_setting ENDPOINT_OUT build/endpoints/flow/${level}_$mode.tsv]]
foreach file [list $level_pnr/6_final.odb $level_pnr/6_final.spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# FLOW SETTINGS
# The level's own settings, with the final layout's folders and the mode's
# constraints in place of the flow's
set tool_hooks [input_setting LAYOUT_TOOL_HOOKS ""]
if {$tool_hooks eq "" || ![file readable $tool_hooks]} {
  error "LAYOUT_TOOL_HOOKS does not name a readable file ('$tool_hooks'), so delays cannot be calculated as in the flow"
}
set level_key [string toupper $level]
set ::env(${level_key}_PNR_DIR) $level_pnr
set ::env(${level_key}_SDC) $root/constraints/${level}_$mode.sdc
set ::env(ISP_TILE_VIEWS_DIR) $tile_views
set ::env(THREADS) [input_setting ENDPOINT_THREADS 4]
source $root/flow/$level/setup.tcl
if {[string trim [info body timer_tool_setup]] eq ""} {
  error "$tool_hooks gives no timer_tool_setup"
}

# FINAL LAYOUT
# Timing is set up as in the ECO stage, which makes the final reading: the wires
# first, then the constraints with the tree built
if {$level eq "isp_tile"} {
  read_stage $pnr_dir/6_final.odb
} else {
  load_stage 6_final
}
read_spef $pnr_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint at both of the flow's corners, and those on paths between
# registers, which flat timing compares: in flat timing the port budgets are taken
# against the whole block's mean clock arrival, not the level's. The top's
# registers include the tiles' clock pins.
set launch_pins [all_registers -clock_pins]
set scopes [list all {}]
if {$level eq "isp_tile"} {
  lappend scopes registers [list -from $launch_pins -to [concat [all_registers -data_pins] \
    [get_pins -quiet -hierarchical */ENA]]]
} else {
  lappend scopes registers [list -from $launch_pins]
}
set rows {}
foreach corner [list $setup_corner $hold_corner] {
  foreach side {max min} {
    foreach {scope options} $scopes {
      set count 0
      foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
          -endpoint_path_count 1 {*}$options] {
        if {$scope eq "registers" && [get_property [get_property $end endpoint] is_port]} {
          continue
        }
        lappend rows [list $corner $side $scope [string map {\\ {}} [get_full_name [get_property $end endpoint]]] \
          [format %.2f [get_property $end slack]] [string map {\\ {}} [get_full_name [get_property $end startpoint]]]]
        incr count
      }
      if {$count == 0} {
        error "no $side path at $corner in scope $scope"
      }
      puts [format "endpoints: %s %s %s %s, %d" $mode $corner $side $scope $count]
    }
    puts [format "worst %s at %s: %.2f ps" $side $corner [worst_slack -$side -corner $corner]]
  }
}

# RESULTS
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "# $level $mode, [file normalize $pnr_dir/6_final.odb]"
puts $channel [join {corner side scope endpoint slack_ps startpoint} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
