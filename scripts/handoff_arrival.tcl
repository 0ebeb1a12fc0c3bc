proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting HANDOFF_LEVEL ""]
set mode [input_setting HANDOFF_MODE ""]
set corner [input_setting HANDOFF_CORNER ""]
if {$level ni {isp_tile isp_top} || $mode ni {func func667 shift} || $corner ni {SS TT FF}} {
  error "HANDOFF_LEVEL, HANDOFF_MODE and HANDOFF_CORNER must name a level, func, func667 or shift and SS, TT or FF,\
    not '$level', '$mode' and '$corner'"
}
set pnr_dir [input_setting HANDOFF_PNR_DIR build/$level/pnr]
set tile_views [input_setting HANDOFF_TILE_VIEWS build/isp_tile/views]
set sdc_file [input_setting HANDOFF_MODE_SDC constraints/${level}_$mode.sdc]
set out_file [input_setting HANDOFF_ARRIVAL build/handoff_work/$level/arrival_${mode}_$corner.tsv]
set platform [input_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# LIBRARIES
# One corner a session, as for the timing views
define_corners $corner
set liberty_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
if {$level eq "isp_top"} {
  read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
  read_liberty -corner $corner $tile_views/isp_tile_$corner.lib
}

# FINAL LAYOUT ON ITS EXTRACTED WIRES
read_db $pnr_dir/6_final.odb
read_spef $pnr_dir/6_final.spef

# A clock net left without parasitics would move the mean, so every driver with a
# load must be annotated; outputs that drive nothing are left out
set annotation_file [file rootname $out_file]_annotation.rpt
file mkdir [file dirname $out_file]
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file r]
set headers 0
set unannotated {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    incr headers
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "annotation report: no pin or port $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$section eq "partial" || ($net ni {"" NULL}
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    error "annotation report: unexpected line '$line'"
  }
}
close $channel
if {$headers != 2} {
  error "annotation report: expected two sections, read $headers"
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The mode file as sign-off reads it: the tree counts as built, and the parasitics
# come first, so that the SDC measures the routed tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# UNITS
# The session's units, which are those of the SDC's numbers
set units_file [file rootname $out_file]_units.rpt
report_units > $units_file
set channel [open $units_file r]
set units_text [read $channel]
close $channel
if {![regexp -line {^\s*time 1(\w+)$} $units_text -> time_unit]
    || ![regexp -line {^\s*capacitance 1(\w+)$} $units_text -> capacitance_unit]} {
  error "no time or capacitance unit in $units_file"
}

# MEAN ARRIVAL
# With the sign-off's reference register and its own early and late arrival beside it
set channel [open $out_file w]
puts $channel [join {clock mode corner mean reference_pin reference_early reference_late time_unit capacitance_unit} \t]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name $corner]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$name reaches no register, so its arrival is not measured"
  }
  set pin [lindex $words $at+1]
  puts $channel [join [list $name $mode $corner [format %.3f $mean] [get_full_name $pin] \
    [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin arrival_max_rise]] \
    $time_unit $capacitance_unit] \t]
}
close $channel
puts "handoff arrival: wrote $out_file"
