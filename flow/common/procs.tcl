set common_dir [file dirname [file normalize [info script]]]
source [file join $common_dir scan.tcl]
source [file join $common_dir pins.tcl]
source [file join $common_dir views.tcl]
source [file join $common_dir vt.tcl]
source [file join $common_dir eco.tcl]
source [file join $common_dir spares.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# TOOL HOOKS
# Options that only the installed router has come from the tools folder; without
# them the tree is built with the commands' own defaults.
proc clock_tree_tool_options {skew_ps} {
  return {}
}

proc timer_tool_setup {} {
}

proc repair_tool_setup {area_per_period_pct} {
}

set tool_hooks [setting LAYOUT_TOOL_HOOKS ""]
if {$tool_hooks ne ""} {
  source $tool_hooks
}

# KIT VIEWS
proc liberty_files {corner} {
  lassign [dict get $::corner_libs $corner] seq_date invbuf_date logic_date
  set process $corner
  set files {}
  foreach flavor $::vt_flavors {
    set vt ${flavor}VT
    set dir $::platform/lib/NLDM
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_${seq_date}.lib
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_${invbuf_date}.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${logic_date}.lib.gz
    }
  }
  return $files
}

proc read_cell_lefs {} {
  read_lef $::tech_lef
  foreach flavor $::vt_flavors {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_stage {odb {corners ""}} {
  if {$corners eq ""} {
    set corners [list $::setup_corner $::hold_corner]
  }
  read_corner_libraries $corners
  read_db $odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  timer_tool_setup
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

# EXTRACTION
# Wires are extracted by OpenROAD from the stage's DEF, with the kit's via
# resistances, as sign-off extracts them. The router's own extraction read the
# top's crossbar paths up to 18.9 ps better than sign-off, 15.2 ps of it from
# capacitance and 3.8 ps from the vias (run R56).
proc cut_resistances {} {
  set found {}
  set channel [open $::platform/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      lappend found $layer [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
  if {[llength $found] == 0} {
    error "$::platform/setRC.tcl gives no via resistance"
  }
  return $found
}

proc extract_for_timing {def_file spef_file} {
  set lefs [list $::tech_lef]
  foreach flavor $::vt_flavors {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {[info exists ::macro_lefs]} {
    lappend lefs {*}$::macro_lefs
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
  set ::env(EXTRACT_CUT_OHMS) [cut_resistances]
  set log [file rootname $spef_file]_extract.log
  file delete $spef_file
  if {[catch {exec openroad -threads 1 -no_init -no_splash -exit $::common_dir/extract.tcl >$log 2>@1}]
      || ![file exists $spef_file]} {
    error "extraction of $def_file failed, see $log"
  }
  read_spef $spef_file
}

# STAGE RESULTS
proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

proc cell_area_um2 {{skip_physical 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$skip_physical && [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc vt_census {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr total
  }
  set lines {}
  dict for {flavor count} $counts {
    lappend lines [format "%-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  return [join $lines \n]
}

proc report_stage {name} {
  set report $::pnr_dir/$name.rpt
  set out [open $report w]
  puts $out [format "cells %d  cell area %.1f um2  core %.1f um2  utilization %.1f%%" \
    [llength [get_cells *]] [cell_area_um2] [core_area_um2] \
    [expr {100.0 * [cell_area_um2] / [core_area_um2]}]]
  puts $out [vt_census]
  close $out
  foreach {corner check} [list $::setup_corner max $::hold_corner min] {
    report_checks -corner $corner -path_delay $check -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_wns -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_wns -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [exec grep -E "^(cells|worst|wns|tns)" $report]
}

# FINAL MARGIN
# Sign-off and flat timing keep a level's own reading only to the level's derived
# margins, so a final reading under them stops the flow. The stage's files go, so
# that make runs the stage again.
proc check_final_margin {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "final margin: setup %.1f ps against %s ps, hold %.1f ps against %s ps" \
    $setup $::setup_margin_ps $hold $::hold_floor_ps]
  if {$setup < $::setup_margin_ps || $hold < $::hold_floor_ps} {
    file delete $::pnr_dir/$stage.odb $::pnr_dir/$stage.def
    error [format "%s: setup %.1f ps under %s ps or hold %.1f ps under %s ps" \
      $stage $setup $::setup_margin_ps $hold $::hold_floor_ps]
  }
}
