proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set started [clock seconds]
proc progress {step} {
  puts [format "flat timing: %-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}

set mode [input_setting FLAT_MODE func]
set corner [input_setting FLAT_CORNER SS]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF, not '$mode' and '$corner'"
}
set input_dir [input_setting FLAT_INPUT_DIR build/flat/inputs]
set out_dir [input_setting FLAT_OUT_DIR build/flat/$mode/$corner]
set top_spef [input_setting FLAT_TOP_SPEF $input_dir/isp_top.spef]
set tile_spef [input_setting FLAT_TILE_SPEF $input_dir/isp_tile.spef]

# Pairs of tile instance and SPEF file that replace the tile SPEF for those copies
set copy_spefs [input_setting FLAT_COPY_SPEFS ""]

set platform [input_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
# The top's port budgets count from the mean clock arrival at its registers with the
# tiles as macros, as sign-off and the hand-off take them. Flat timing's own mean would
# count every tile flop too, which read the port paths 8.8 ps worse (run R60), so the
# hand-off's constraints of the mode are read, which carry that mean for each corner.
set sdc_file [input_setting FLAT_SDC constraints/isp_top_$mode.sdc]
if {![file readable $sdc_file]} {
  error "missing $sdc_file"
}
file mkdir $out_dir

# LIBRARIES
# One corner a session. ASAP7 has one extraction set, so both corners read the
# same SPEF.
set liberty_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}

# The SRAM has a typical view only; the constraints derate its arcs by 10%
read_liberty $liberty_dir/fakeram_256x128.lib
progress libraries

# NETLIST
# The tile is linked as its netlist, so its Liberty view is never read
read_verilog $input_dir/isp_tile.v
read_verilog $input_dir/isp_top.v
# OpenROAD's timers flatten the design unless told to keep the hierarchy, which the
# tile copies' SPEF paths need
set link_options {-no_black_boxes}
if {[namespace exists ::ord]} {
  lappend link_options -hier
}
if {[link_design {*}$link_options isp_top] eq "0"} {
  error "isp_top does not link: a cell has no Liberty view"
}
progress linked

# DELAY CALCULATION
# Each gate delay is calculated from one switching input, as in sign-off. The
# router's setting for that comes from the tools folder that the Makefile names, and
# the run stops without it, because the router's default adds delay for inputs that
# it takes to switch together, in some tile copies and not in others.
set tool_hooks [input_setting LAYOUT_TOOL_HOOKS ""]
if {$tool_hooks eq ""} {
  error "LAYOUT_TOOL_HOOKS is not set, so the delay calculation cannot be set as in sign-off"
}
source $tool_hooks
timer_tool_setup

# UNITS
# Crossbar index of each unit, from the register's instance name
proc unit_of {name} {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/} $name -> index]} {
    return [list tile $index]
  }
  if {[regexp {^g_channel\\?\[(\d+)\\?\]\.} $name -> index]} {
    return [list channel $index]
  }
  if {[regexp {^u_input_stage(\d+)\.} $name -> index]} {
    return [list input_stage $index]
  }
  if {[regexp {^u_output_stage(\d+)\.} $name -> index]} {
    return [list output_stage $index]
  }
  if {[regexp {^u_crossbar\.} $name]} {
    return [list crossbar 0]
  }
  return [list top 0]
}

proc crossbar_index {unit} {
  lassign $unit kind index
  switch $kind {
    tile {return $index}
    channel {return [expr {$::tile_count + $index}]}
    input_stage -
    output_stage {return [expr {$::tile_count + 2 + $index}]}
  }
  return ""
}

proc tile_index {cell} {
  regexp {\[(\d+)\\?\]} [get_full_name $cell] -> index
  return $index
}

set tiles [lsort -integer -index 0 [lmap cell [get_cells -filter "ref_name == isp_tile" *] {
  list [tile_index $cell] [get_full_name $cell]
}]]
set tile_count [llength $tiles]
if {$tile_count == 0} {
  error "no isp_tile instance in the top netlist"
}
set port_count [expr {$tile_count + 4}]

# PARASITICS
# Every tile copy reads its SPEF under its own instance path
read_spef $top_spef
foreach tile $tiles {
  lassign $tile index name
  set file $tile_spef
  foreach {copy copy_file} $copy_spefs {
    if {[string map {\\ {}} $copy] eq [string map {\\ {}} $name]} {
      set file $copy_file
    }
  }
  if {![file readable $file]} {
    error "no SPEF for $name: $file"
  }
  read_spef -path $name $file
}
progress parasitics

# A net without parasitics would be timed as ideal wire: every net with a load
# must be annotated. Outputs that drive nothing (adder carries) are left out.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set channel [open $out_dir/annotation.rpt r]
set annotation [split [read $channel] \n]
close $channel
set section ""
set unannotated {}
set partial {}
set headers 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section none
    incr headers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
    incr headers
  } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
    if {$section eq "none"} {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net]] > 1} {
        lappend unannotated $pin_name
      }
    } elseif {$section eq "partial"} {
      lappend partial $pin_name
    }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    error "annotation report: unexpected line '$line'"
  }
}
if {$headers != 2} {
  error "annotation report: expected two sections, read $headers"
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
  error "nets without parasitics: [llength $unannotated] with loads, [llength $partial] partly, first\
    [lrange [concat $unannotated $partial] 0 4] (see $out_dir/annotation.rpt)"
}
progress "annotation checked"

# CONSTRAINTS
# The SDC measures the mean clock arrival at the registers, so the tree counts
# as built and the parasitics are read before it
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
progress constrained

check_setup -verbose > $out_dir/check_setup.rpt
set channel [open $out_dir/check_setup.rpt r]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  error "check_setup is not clean in the flat view (see $out_dir/check_setup.rpt)"
}

# PATH QUERIES
# A path end lives only until the next search, so its figures are taken at once:
# slack, startpoint and endpoint of the worst path, or nothing where none exists
proc worst_end {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[llength $worst] > 0} {
    lset worst 0 [format %.1f [lindex $worst 0]]
  }
  return $worst
}

proc end_slack {worst} {
  return [lindex $worst 0]
}

proc end_points {worst} {
  if {[llength $worst] == 0} {
    return "- -"
  }
  return [lrange $worst 1 2]
}

# REGISTERS BY UNIT
# Flops leave out clock gates and SRAMs, whose clock pins sit earlier in the tree
proc is_flop {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match ICG* $master] && ![string match fakeram* $master]}]
}

set tile_clock_pins {}
set tile_data_pins {}
set top_clock_pins {}
set top_data_pins {}
set copy_clock_pins [dict create]
set copy_data_pins [dict create]
set copy_flop_pins [dict create]
set top_flop_pins {}
foreach pin [all_registers -clock_pins] {
  lassign [unit_of [get_full_name $pin]] kind index
  if {$kind eq "tile"} {
    lappend tile_clock_pins $pin
    dict lappend copy_clock_pins $index $pin
    if {[is_flop $pin]} {
      dict lappend copy_flop_pins $index $pin
    }
  } else {
    lappend top_clock_pins $pin
    if {[is_flop $pin]} {
      lappend top_flop_pins $pin
    }
  }
}
foreach pin [all_registers -data_pins] {
  lassign [unit_of [get_full_name $pin]] kind index
  if {$kind eq "tile"} {
    lappend tile_data_pins $pin
    dict lappend copy_data_pins $index $pin
  } else {
    lappend top_data_pins $pin
  }
}
# Clock gate enables end gating checks, which all_registers leaves out
foreach pin [get_pins -hierarchical */ENA] {
  lassign [unit_of [get_full_name $pin]] kind index
  if {$kind eq "tile"} {
    lappend tile_data_pins $pin
    dict lappend copy_data_pins $index $pin
  } else {
    lappend top_data_pins $pin
  }
}
set top_starts [concat $top_clock_pins [all_inputs]]
set top_ends [concat $top_data_pins [all_outputs]]
progress "registers sorted"

# WHOLE DESIGN
# TNS counts every endpoint below zero
set figures {}
foreach side {max min} {
  set worst [worst_end $side]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  dict set figures $side worst [end_slack $worst]
  dict set figures $side total [format %.1f $total]
  dict set figures $side failing $failing
  dict set figures $side path [end_points $worst]

  # Inside a tile copy, from the top into a tile, and ending in the top
  foreach {part from to} [list inside $tile_clock_pins $tile_data_pins into $top_starts $tile_data_pins] {
    set end [worst_end $side -from $from -to $to]
    dict set figures $side $part [end_slack $end]
    dict set figures $side ${part}_path [end_points $end]
  }
  set end [worst_end $side -to $top_ends]
  dict set figures $side top [end_slack $end]
  dict set figures $side top_path [end_points $end]

  set parts [lmap part {inside into top} { dict get $figures $side $part }]
  set parts [lmap value $parts { if {$value eq ""} continue; set value }]
  if {[format %.1f [tcl::mathfunc::min {*}$parts]] != [dict get $figures $side worst]} {
    error "$side: the worst of the parts ([join $parts {, }]) is not the worst path ([dict get $figures $side worst])"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/hold.rpt
progress "whole design timed"

# INSIDE EACH TILE COPY
# Rising-edge clock arrivals, derates included. A copy's clock input is taken at
# the first cells behind its clock pin.
proc arrival_range {pins} {
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set tile_rows {}
set flop_early {}
set flop_late {}
foreach tile $tiles {
  lassign $tile index name
  set row [list $index]
  foreach side {max min} {
    lappend row [end_slack [worst_end $side -from [dict get $copy_clock_pins $index] -to [dict get $copy_data_pins $index]]]
  }

  set entry {}
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[get_property $pin direction] eq "input" && [string first "$name/" [get_full_name $pin]] == 0} {
      lappend entry $pin
    }
  }
  if {[llength $entry] == 0} {
    error "no cell behind the clock pin of $name"
  }
  lassign [arrival_range $entry] entry_early entry_late
  lassign [arrival_range [dict get $copy_flop_pins $index]] early late
  lappend flop_early $early
  lappend flop_late $late
  foreach value [list $entry_early $entry_late [expr {$early - $entry_early}] [expr {$late - $entry_late}] $early $late] {
    lappend row [format %.1f $value]
  }
  lappend row [llength [dict get $copy_flop_pins $index]]
  lappend tile_rows $row
}
lassign [arrival_range $top_flop_pins] top_early top_late
set all_early [tcl::mathfunc::min $top_early {*}$flop_early]
set all_late [tcl::mathfunc::max $top_late {*}$flop_late]
set flop_count [expr {[llength $top_flop_pins] + [tcl::mathop::+ {*}[lmap row $tile_rows { lindex $row end }]]}]
set insertion_rows [list \
  [list top $top_early $top_late [expr {$top_late - $top_early}] [llength $top_flop_pins]] \
  [list all $all_early $all_late [expr {$all_late - $all_early}] $flop_count] \
]
set insertion_rows [lmap row $insertion_rows {
  lmap value $row { expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value} }
}]
progress "tile copies timed"

# CROSSBAR
# The crossbar registers of destination d: data, valid and tag
set crossbar_cells [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_crossbar\.(?:g_destination\\?\[(\d+)\\?\]\.data_q|destination_(?:valid|tag)\\?\[(\d+)\\?\])} \
      $name -> data_index flag_index]} {
    dict lappend crossbar_cells [expr {$data_index ne "" ? $data_index : $flag_index}] $cell
  }
}
if {[dict size $crossbar_cells] != $port_count} {
  error "crossbar registers found for [dict size $crossbar_cells] destinations, not $port_count"
}
set crossbar_inputs {}
set input_destination [dict create]
dict for {destination cells} $crossbar_cells {
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {[llength $pin] != 1} {
      error "crossbar register [get_full_name $cell] has no D pin"
    }
    lappend crossbar_inputs $pin
    dict set input_destination [get_full_name $pin] $destination
  }
}

# Sources are the registers whose paths end at a crossbar register's D pin,
# sorted to their unit by name; the crossbar's own select registers are left out
set source_cells [dict create]
foreach pin [get_fanin -to $crossbar_inputs -startpoints_only -flat] {
  set unit [unit_of [get_full_name $pin]]
  if {[lindex $unit 0] eq "crossbar"} {
    continue
  }
  set source [crossbar_index $unit]
  if {$source eq "" || [lindex $unit 0] eq "output_stage"} {
    error "unexpected crossbar source [get_full_name $pin]"
  }
  dict lappend source_cells $source [get_cells -of_objects $pin]
}
if {[dict size $source_cells] != $port_count} {
  error "sources found: [lsort -integer [dict keys $source_cells]], not $port_count"
}

# Source to crossbar register, each pair's worst path at each side
set pair_rows {}
set pair_slack [dict create]
foreach source [lsort -integer [dict keys $source_cells]] {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -from [dict get $source_cells $source] -to $crossbar_inputs \
        -group_path_count 100000 -endpoint_path_count 1] {
      set destination [dict get $input_destination [get_full_name [get_property $end endpoint]]]
      set slack [get_property $end slack]
      if {![dict exists $pair_slack $source $destination $side] || $slack < [lindex [dict get $pair_slack $source $destination $side] 0]} {
        dict set pair_slack $source $destination $side \
          [list $slack [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]]
      }
    }
  }
}
foreach source [lsort -integer [dict keys $source_cells]] {
  for {set destination 0} {$destination < $port_count} {incr destination} {
    foreach side {max min} {
      if {![dict exists $pair_slack $source $destination $side]} {
        error "no $side path from source $source to destination $destination"
      }
    }
    lassign [dict get $pair_slack $source $destination max] setup setup_points
    lassign [dict get $pair_slack $source $destination min] hold hold_points
    lappend pair_rows [list $source $destination [format %.1f $setup] [format %.1f $hold] {*}$setup_points {*}$hold_points]
  }
}
progress "crossbar pairs timed"

# Crossbar register to the destination's input registers
set leg_rows {}
dict for {destination cells} $crossbar_cells {
  set targets [lmap pin [concat $tile_data_pins $top_data_pins] {
    set unit [unit_of [get_full_name $pin]]
    if {[lindex $unit 0] ni {tile channel output_stage} || [crossbar_index $unit] != $destination} continue
    if {![string match */D [get_full_name $pin]]} continue
    set pin
  }]
  set row [list $destination]
  foreach side {max min} {
    set end [worst_end $side -from $cells -to $targets]
    if {$end eq ""} {
      error "no $side path from the crossbar registers of destination $destination to its input registers"
    }
    lappend row [end_slack $end] {*}[end_points $end]
  }
  lappend leg_rows $row
}
progress "crossbar legs timed"

# RESULTS
proc write_rows {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

write_rows $out_dir/pairs.tsv {source destination setup_ps hold_ps setup_from setup_to hold_from hold_to} $pair_rows
write_rows $out_dir/legs.tsv {destination setup_ps setup_from setup_to hold_ps hold_from hold_to} $leg_rows
write_rows $out_dir/tiles.tsv {tile setup_ps hold_ps input_early_ps input_late_ps inside_early_ps inside_late_ps \
  flop_early_ps flop_late_ps flops} $tile_rows
write_rows $out_dir/insertion.tsv {flops early_ps late_ps skew_ps count} $insertion_rows

set channel [open $out_dir/summary.tsv w]
puts $channel [join {mode corner side part slack_ps from to} \t]
foreach side {max min} {
  puts $channel [join [list $mode $corner $side worst [dict get $figures $side worst] {*}[dict get $figures $side path]] \t]
  puts $channel [join [list $mode $corner $side total [dict get $figures $side total] [dict get $figures $side failing] -] \t]
  foreach part {inside into top} {
    puts $channel [join [list $mode $corner $side $part [dict get $figures $side $part] \
      {*}[dict get $figures $side ${part}_path]] \t]
  }
}
close $channel

# ENDPOINTS
# Where FLAT_ENDPOINTS names a file, every endpoint within 200 ps of setup or
# 100 ps of hold on a path between registers goes there: the top's own, each tile
# copy's on paths launched in the same copy, and each tile input pin with its worst
# path through the pin. Paths from and to the block's ports are left out, because
# their budgets are taken against the mean clock arrival of every flop, tiles'
# included, where each level's own timing takes its own.
set endpoint_file [input_setting FLAT_ENDPOINTS ""]
if {$endpoint_file ne ""} {
  set windows {max 200 min 100}
  set endpoint_rows {}

  # A hierarchical pin has no slack of its own, so a tile pin's figure is the worst
  # of its loads inside the copy. That holds only while no port reaches a tile pin.
  set tile_inputs [get_pins -filter "direction == input" [lmap tile $tiles { string cat [lindex $tile 1] /* }]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -through $tile_inputs]
    if {[llength $ends] > 0} {
      error "a $side path from port [get_full_name [get_property [lindex $ends 0] startpoint]] reaches a tile\
        input without a register"
    }
  }

  foreach side {max min} {
    set window [dict get $windows $side]
    foreach end [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -group_path_count 100000000 \
        -endpoint_path_count 1 -slack_max $window] {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[lindex [unit_of $endpoint] 0] eq "tile" || [get_property [get_property $end endpoint] is_port]} {
        continue
      }
      lappend endpoint_rows [list $side top - [string map {\\ {}} $endpoint] \
        [format %.2f [get_property $end slack]] [string map {\\ {}} [get_full_name [get_property $end startpoint]]]]
    }

    foreach tile $tiles {
      lassign $tile index name
      set prefix "[string map {\\ {}} $name]/"
      foreach end [find_timing_paths -path_delay $side -from [dict get $copy_clock_pins $index] \
          -to [dict get $copy_data_pins $index] -group_path_count 100000000 -endpoint_path_count 1 -slack_max $window] {
        set endpoint [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
        if {[string first $prefix $endpoint] != 0} {
          error "endpoint $endpoint of copy $index lies outside it"
        }
        lappend endpoint_rows [list $side tile $index [string range $endpoint [string length $prefix] end] \
          [format %.2f [get_property $end slack]] \
          [string range [string map {\\ {}} [get_full_name [get_property $end startpoint]]] [string length $prefix] end]]
      }

      foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set port [get_property $pin name]
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets $name/$port]] {
          if {[get_property $load direction] eq "input" && [string first $name/ [get_full_name $load]] == 0 \
              && ![get_property $load is_hierarchical]} {
            lappend loads $load
          }
        }
        # The clock pin, whose loads carry the clock itself
        if {[llength [lmap load $loads { if {[llength [get_property $load clocks]] == 0} continue; set load }]] > 0} {
          continue
        }
        set slacks {}
        foreach load $loads {
          set slack [get_property $load slack_$side]
          if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend slacks $slack
          }
        }
        if {[llength $slacks] > 0 && [tcl::mathfunc::min {*}$slacks] < $window} {
          lappend endpoint_rows [list $side pin $index $prefix$port [format %.2f [tcl::mathfunc::min {*}$slacks]] -]
        }
      }
    }
  }
  file mkdir [file dirname $endpoint_file]
  set channel [open $endpoint_file w]
  puts $channel "# $mode $corner, windows [join [lmap {side window} $windows {string cat "$side $window"}] {, }] ps"
  puts $channel [join {side kind copy endpoint slack_ps startpoint} \t]
  foreach row $endpoint_rows {
    puts $channel [join $row \t]
  }
  close $channel
  progress "endpoints written"
}
progress finished
