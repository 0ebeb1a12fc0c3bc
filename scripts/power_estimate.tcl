set level $::env(POWER_LEVEL)
set stage_db [file normalize $::env(POWER_STAGE)]
set activity_file [file normalize $::env(POWER_ACTIVITY)]
set activity_scope $::env(POWER_SCOPE)
set out_dir [file normalize $::env(POWER_OUT)]
source flow/$level/setup.tcl
file mkdir $out_dir

set spef_file [setting POWER_SPEF ""]
set reference_file [setting POWER_REFERENCE ""]
set macro_additions [setting POWER_MACRO_MW ""]
# Mean slew at the top's clock pins in release 1.2's clock stage at TT, for stages
# that have no tree
set leaf_slew_ps [setting POWER_LEAF_SLEW_PS 14]
if {[llength $macro_additions] % 2} {
  error "POWER_MACRO_MW must pair each macro with its power in mW: $macro_additions"
}

set stage [file rootname [file tail $stage_db]]
if {![info exists clock_tree_stages]} {
  set clock_tree_stages {4_clock 5_route 6_final}
}

set step_start [clock milliseconds]
set timings {}
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::timings $name [format %.1f [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# LIBRARIES AND LAYOUT
# A placed tile has its tree built here as the clock stage builds it, at the flow's
# corners, so those are read beside TT; power is taken at TT alone
if {$stage in $clock_tree_stages} {
  set clock_mode built
} elseif {$level eq "isp_tile"} {
  set clock_mode trial
} else {
  set clock_mode ideal
}
set corners TT
if {$clock_mode eq "trial"} {
  set corners [list $setup_corner $hold_corner TT]
}
read_corner_libraries $corners
if {$level eq "isp_top"} {
  read_macro_libraries $corners
}
read_db $stage_db
set sdc_mode func
set ::clock_tree_built [expr {$clock_mode eq "built"}]
read_sdc [file rootname $sdc_file]_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set power_scene ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "TT"} {
    set power_scene $scene
  }
}
if {$power_scene eq ""} {
  error "no TT corner among [lmap scene [sta::scenes] {$scene name}]"
}
step_done load

# TRIAL TREE
# The tree exists in memory only, so that a placed stage's clock network compares with
# later stages. The commands are those of the tile's clock stage and must follow it.
# The top's trunks have no such copy here: its placed stages keep ideal clocks, with
# every clock pin at the leaf slew of a built tree.
if {$clock_mode eq "trial"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  swap_flavor [clock_gates_of_flavor L] L SL
  set_max_transition -clock_path $clock_slew_target_ps [all_clocks]
  unset_dont_use [concat $clock_buffers $clock_root_buffer]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels {*}[clock_tree_tool_options $clock_skew_target_ps]
  set_dont_use $slvt_cells
}

# PARASITICS
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  if {$clock_mode ne "ideal"} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$clock_mode eq "ideal"} {
  set_assigned_transition $leaf_slew_ps [get_pins -hierarchical * -filter "direction == input && is_clock == 1"]
} else {
  set_propagated_clock [all_clocks]
}
step_done parasitics

# ACTIVITY
read_saif -scope $activity_scope $activity_file

# GROUPS
# Macros are the LEF's blocks (the SRAMs count as macros, not registers). A cell that
# drives a clock is a clock gate (ICG) or a buffer of the tree. Registers are split
# once more below, into their clock pins and the rest.
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set blocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [string map {\\ {}} [$inst getName]] 1
  }
}

set registers [dict create]
foreach cell [all_registers -cells] {
  if {![dict exists $blocks [get_full_name $cell]]} {
    dict set registers [get_full_name $cell] 1
  }
}

set cell_groups [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $blocks $name]} {
    set group macros
  } elseif {[string match ICG* $master]} {
    set group clock_gates
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } elseif {[drives_clock $cell]} {
    set group clock_buffers
  } else {
    set group combinational
  }
  dict set cell_groups $name $group
}

# TREE ACTIVITY
# Buffers of the trial tree are not in the simulated netlist. Each takes the activity
# of the clock gate or port at the head of its branch, as the timer would otherwise
# give them the full clock rate behind a gate. All are found before the first is set,
# because each change makes the timer propagate activity again.
proc head_activity {pin} {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "saif"} {
    return [list $density $duty]
  }
  if {[get_property $pin direction] eq "output"} {
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "no simulated activity at [get_full_name $pin], a cell of more than one input"
    }
    return [head_activity $inputs]
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    return [head_activity $driver]
  }
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port] != 1} {
    error "no driver of [get_full_name $net] to take an activity from"
  }
  return [lrange [get_property $port activity] 0 1]
}

set tree_activities {}
dict for {name group} $cell_groups {
  if {$clock_mode ne "trial" || $group ne "clock_buffers"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input || direction == output"] {
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
      lappend tree_activities $pin [head_activity $pin]
    }
  }
}
# The property gives transitions per second, the command takes them per time unit
set per_second [sta::time_sta_ui 1.0]
foreach {pin activity} $tree_activities {
  lassign $activity density duty
  set_power_activity -pins $pin -density [expr {$density / $per_second}] -duty $duty
}

# Every pin's activity is the simulator's, or for the trial tree taken from it
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  }
}
if {$annotated == 0} {
  error "no pin took an activity from $activity_file under $activity_scope"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < 95.0} {
  error [format "only %.1f%% of the pins took an activity from %s" $annotated_pct $activity_file]
}
step_done activity

# POWER BY INSTANCE
set instances {}
dict for {name group} $cell_groups {
  set master [get_property [get_cells $name] ref_name]
  set flavor -
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
  lassign [sta::instance_power [get_cells $name] $power_scene] internal switching leakage
  lappend instances [list $name $master $flavor $group $internal $switching $leakage]
}
lassign [sta::design_power $power_scene] design_internal design_switching design_leakage design_total
step_done power

# REGISTER CLOCK PINS
# With every other pin of the registers held still, each at its own duty, their
# internal power is what the clock edges alone cost. The duties are all read before
# the first is set.
set held {}
dict for {name unused} $registers {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin_power [dict create]
dict for {name unused} $registers {
  dict set clock_pin_power $name [lindex [sta::instance_power [get_cells $name] $power_scene] 0]
}
step_done clock_pins

# TOTALS
# Each row holds cells, internal, switching and leakage power in W
proc add_row {table_name key cells internal switching leakage} {
  upvar #0 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $table $key] old_cells old_internal old_switching old_leakage
  dict set table $key [list [expr {$old_cells + $cells}] [expr {$old_internal + $internal}] \
    [expr {$old_switching + $switching}] [expr {$old_leakage + $leakage}]]
}

proc row_total {values} {
  return [expr {[lindex $values 1] + [lindex $values 2] + [lindex $values 3]}]
}

set group_rows [dict create]
foreach group {clock_buffers clock_gates register_clock_pins sequential combinational macros} {
  dict set group_rows $group {0 0.0 0.0 0.0}
}
set flavor_rows [dict create]
set tsv [open $out_dir/instances.tsv w]
puts $tsv [join {instance master flavor group internal_mw switching_mw leakage_mw total_mw clock_pin_mw} \t]
foreach row $instances {
  lassign $row name master flavor group internal switching leakage
  set clock_pin 0.0
  if {$group eq "sequential"} {
    set clock_pin [dict get $clock_pin_power $name]
    add_row group_rows register_clock_pins 1 $clock_pin 0.0 0.0
  }
  add_row group_rows $group 1 [expr {$internal - $clock_pin}] $switching $leakage
  add_row flavor_rows $flavor 1 $internal $switching $leakage
  set values [list $internal $switching $leakage [expr {$internal + $switching + $leakage}] $clock_pin]
  puts $tsv [join [concat [list $name $master $flavor $group] [lmap value $values {format %.6e [expr {$value * 1e3}]}]] \t]
}
close $tsv

set kinds {0.0 0.0 0.0}
dict for {group values} $group_rows {
  set kinds [lmap sum $kinds value [lrange $values 1 3] {expr {$sum + $value}}]
}
lassign $kinds total_internal total_switching total_leakage
set total [expr {$total_internal + $total_switching + $total_leakage}]
if {abs($design_total - $total) > 1e-3 * $design_total} {
  error [format "the instances add up to %.4f mW, the design to %.4f mW" [expr {$total * 1e3}] [expr {$design_total * 1e3}]]
}

# MACRO ADDITIONS
# As the sign-off counts them: a hardened block at its own level's power, and a memory
# with the locked figure on top of its Liberty power. They count in the total, not in
# the kinds.
set added_cells 0
set added 0.0
foreach row $instances {
  lassign $row name master
  if {[dict exists $macro_additions $master]} {
    incr added_cells
    set added [expr {$added + [dict get $macro_additions $master] * 1e-3}]
  }
}
set total_with_additions [expr {$total + $added}]

set clock_network {0 0.0 0.0 0.0}
foreach group {clock_buffers clock_gates register_clock_pins} {
  set clock_network [lmap sum $clock_network value [dict get $group_rows $group] {expr {$sum + $value}}]
}
lset clock_network 0 [expr {[lindex $clock_network 0] - [lindex [dict get $group_rows register_clock_pins] 0]}]

# REPORT
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc row_line {label values} {
  lassign $values cells internal switching leakage
  set sum [expr {$internal + $switching + $leakage}]
  return [format "%-20s %7d %9s %9s %9s %9s %5.1f%%" $label $cells [mw $internal] [mw $switching] \
    [mw $leakage] [mw $sum] [expr {100.0 * $sum / $::total_with_additions}]]
}

set header [format "%-20s %7s %9s %9s %9s %9s %6s" "" cells internal switching leakage total share]
set lines [list "$level $stage at TT: [mw $total_with_additions] mW" ""]
lappend lines "layout      $stage_db"
lappend lines [dict get {
  built "clocks      propagated through the built tree"
  trial "clocks      propagated through a trial tree, built in memory"
  ideal "clocks      ideal"
} $clock_mode]
if {$clock_mode eq "ideal"} {
  lset lines end "[lindex $lines end], every clock pin at $leaf_slew_ps ps"
}
lappend lines "wires       $parasitics"
lappend lines "activity    $activity_file under $activity_scope"
lappend lines [format "            %d pins annotated (%.1f%%)" $annotated $annotated_pct]
if {$clock_mode eq "trial"} {
  lset lines end "[lindex $lines end], [expr {[llength $tree_activities] / 2}] of the trial tree from the head of their branch"
}
lappend lines "" [string replace $header 0 4 group]
dict for {group values} $group_rows {
  lappend lines [row_line [string map {_ " "} $group] $values]
}
if {$added_cells} {
  lappend lines [format "%-20s %7d %9s %9s %9s %9s %5.1f%%" "macro additions" $added_cells - - - [mw $added] \
    [expr {100.0 * $added / $total_with_additions}]]
}
lappend lines [row_line "clock network" $clock_network]
lappend lines [format "%-20s %7d %9s %9s %9s %9s %5.1f%%" total [llength $instances] [mw $total_internal] \
  [mw $total_switching] [mw $total_leakage] [mw $total_with_additions] 100.0]
lappend lines "" [string replace $header 0 6 flavour]
dict for {flavor values} $flavor_rows {
  lappend lines [row_line $flavor $values]
}
lappend lines "" "The clock network is the clock buffers, the clock gates and the registers' clock pins."

# REFERENCE
# A sign-off power table (power/instances.tsv) grouped as the estimate is. Its
# instances that this stage lacks, such as the tree of a placed stage, are grouped by
# their master, or by the names of the tree builder and the top's trunks.
proc add_power {table_name group flavor internal switching leakage} {
  upvar #0 $table_name table
  set keys [list $group total flavour_$flavor]
  if {$group in {clock_buffers clock_gates}} {
    lappend keys clock
  }
  set values [dict create internal $internal switching $switching leakage $leakage]
  foreach key $keys {
    dict set values $key [expr {$internal + $switching + $leakage}]
  }
  dict for {key value} $values {
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
  }
}

proc reference_group {name master} {
  if {[dict exists $::cell_groups $name]} {
    return [dict get $::cell_groups $name]
  } elseif {[string match ICG* $master]} {
    return clock_gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    return sequential
  } elseif {[regexp {^(clk|clock_)} $name]} {
    return clock_buffers
  } elseif {[regexp {^(fakeram|isp_tile)} $master]} {
    return macros
  }
  return combinational
}

if {$reference_file ne ""} {
  set estimate_sums [dict create]
  foreach row $instances {
    lassign $row name master flavor group internal switching leakage
    add_power estimate_sums $group $flavor $internal $switching $leakage
  }

  set reference_sums [dict create]
  set channel [open $reference_file]
  set columns [split [gets $channel] \t]
  if {[lrange $columns 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "$reference_file: columns [lrange $columns 0 5] are not a sign-off power table's"
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    lassign $fields name master internal switching leakage
    if {[llength $fields] < 6 || ![string is double -strict $internal] || ![string is double -strict $switching]
        || ![string is double -strict $leakage]} {
      error "$reference_file:$line_number: not a row of a power table"
    }
    set flavor -
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
    add_power reference_sums [reference_group $name $master] $flavor $internal $switching $leakage
  }
  close $channel
  if {$line_number == 1} {
    error "$reference_file has no rows"
  }

  set keys {clock_buffers clock_gates clock sequential combinational macros internal switching leakage}
  foreach key [lsort [dict keys [dict merge $estimate_sums $reference_sums]]] {
    if {[string match flavour_* $key]} {
      lappend keys $key
    }
  }
  lappend keys total
  set labels {
    clock_buffers "clock buffers" clock_gates "clock gates" clock "clock cells" sequential registers
    combinational combinational macros macros internal internal switching switching leakage leakage total total
  }
  lappend lines "" "against $reference_file" [format "%-20s %9s %9s %8s" "" estimate sign-off error]
  foreach key $keys {
    set estimate [expr {[dict exists $estimate_sums $key] ? [dict get $estimate_sums $key] : 0.0}]
    set reference [expr {[dict exists $reference_sums $key] ? [dict get $reference_sums $key] : 0.0}]
    set error -
    if {$reference > 0} {
      set error [format "%+.1f%%" [expr {100.0 * ($estimate - $reference) / $reference}]]
    }
    set label [expr {[string match flavour_* $key] ? "flavour [string range $key 8 end]" : [dict get $labels $key]}]
    lappend lines [format "%-20s %9s %9s %8s" $label [mw $estimate] [mw $reference] $error]
  }
  lappend lines "Registers count whole here, their clock pins included, as the sign-off groups them."
}

# FIGURES
step_done report
set figures [list level "\"$level\"" stage "\"$stage\"" clocks "\"$clock_mode\"" power_mw [mw $total_with_additions] \
  internal_power_mw [mw $total_internal] switching_power_mw [mw $total_switching] \
  leakage_power_mw [mw $total_leakage] clock_network_power_mw [mw [row_total $clock_network]]]
dict for {group values} $group_rows {
  lappend figures ${group}_power_mw [mw [row_total $values]]
}
lappend figures macro_additions_power_mw [mw $added]
dict for {flavor values} $flavor_rows {
  lappend figures flavour_${flavor}_power_mw [mw [row_total $values]]
}
dict for {step seconds} $timings {
  lappend figures ${step}_s $seconds
}
set json [open $out_dir/power.json w]
puts $json "\{\n[join [lmap {key value} $figures {format {  "%s": %s} $key $value}] ",\n"]\n\}"
close $json

lappend lines "" "wall time: [join [lmap {step seconds} $timings {format "%s %s s" $step $seconds}] {, }]"
set report [open $out_dir/power.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
