source [file join [file dirname [info script]] setup.tcl]

# ECO 1 on the released tile: the patch from the new netlist, placed in free sites
# and routed; then repair and timing on extracted wires as in the release's last stage.
# Every start cell is locked while the placer runs and kept from repair, so that
# only new cells move, and the pins, outline and clock tree stay as released.
set start_dir [setting ECO_START_DIR $root/build/isp_tile/pnr]
set patch_file [setting ECO_PATCH $pnr_dir/patch.tcl]
set prefix [setting ECO_PREFIX eco1]

read_stage $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]

proc place_new_cells {cells} {
  set locked {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_changed_nets {before drc_report} {
  puts "ECO: [unroute_changed_nets $before] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
}

# PATCH
source $patch_file
remove_fillers
set before [net_snapshot]
global_route -start_incremental

foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name x y pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
}
foreach change $eco_reconnect {
  lassign $change inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
foreach name $eco_removed {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match ${prefix}_* [$inst getName]]} {
    lappend start_cells $inst
  }
}
place_new_cells $start_cells
route_changed_nets $before $pnr_dir/6_1_patch_drc.rpt
save_stage 6_1_patch

# REPAIR ON EXTRACTED WIRES
# A start cell may only change flavor, which keeps its footprint and wires; the new
# cells may be sized and buffered.
proc swap_failing_paths {rounds margin} {
  for {set round 0} {$round < $rounds && [sta::worst_slack -max] < $margin} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path_end points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $master] && ![string match {ICG*} $master]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    swap_flavor [dict values $cells] L SL
    puts "ECO: round $round swapped [dict size $cells] cells to SLVT, worst slack [format %.1f [sta::worst_slack -max]]"
  }
}

set eco_setup_margin_ps 5
extract_for_timing $pnr_dir/6_1_patch.spef
swap_failing_paths 10 $eco_setup_margin_ps
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set before [net_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
swap_failing_paths 10 $eco_setup_margin_ps
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
# The release already holds its margin; hold is repaired again only where the patch broke it
if {[worst_slack -corner $hold_corner -min] < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps
}
place_new_cells $start_cells
route_changed_nets $before $pnr_dir/6_final_drc.rpt
foreach inst $start_cells {
  $inst setDoNotTouch 0
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTED TIMING
save_stage 6_final
extract_for_timing $pnr_dir/6_final.spef
report_stage 6_final
report_clock_latency -corner $setup_corner -digits 1 >> $pnr_dir/6_final.rpt
report_clock_latency -corner $hold_corner -digits 1 >> $pnr_dir/6_final.rpt
