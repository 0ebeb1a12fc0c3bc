# LIMITS
# Spare cells, islands: 14 spares and two tie cells an island, the same mix at both levels
set island_spares {INVx2 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 2}
set island_ties {TIELOx1 2}

# Spare cells, grid and reach: islands, spares, tie cells and reach at each level
set plan [dict create \
  isp_tile {islands 24 spares 336 ties 48 reach_um 20} \
  isp_top {islands 36 spares 504 ties 72 reach_um 65}]

# Spare cells, islands: spare flops join the clock net of the level's clock port,
# and every spare and tie is LVT
set clock_port clk
set spare_flavor L

# INPUTS
proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting CENSUS_LEVEL ""]
if {![dict exists $plan $level]} {
  puts "spare census: no level '$level', give CENSUS_LEVEL as [join [dict keys $plan] { or }]"
  exit 1
}
set final_def [input_setting CENSUS_DEF build/$level/pnr/6_final.def]
set report_file [input_setting CENSUS_REPORT build/$level/pnr/spare_census.txt]
set used_list [input_setting CENSUS_USED ""]
set platform_lef [input_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
set kit_lefs [list $platform_lef/asap7_tech_1x_201209.lef \
  $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# RESULTS
set miss_count 0
set report_lines {}

proc line {text} {
  lappend ::report_lines $text
  puts $text
}

proc miss {item text} {
  incr ::miss_count
  line "MISS $item: $text"
}

# DESIGN READING
proc read_block {def lefs} {
  foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

# Spares a metal-only ECO takes into use, one "LEVEL INSTANCE" a line
proc read_used_list {file level} {
  set expected {}
  if {$file eq ""} {
    return $expected
  }
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file r]
  set number 0
  while {[gets $channel text] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $text ""]]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != 2 || ![dict exists $::plan [lindex $fields 0]]} {
      close $channel
      error "cannot read $file line $number: [string trim $text]"
    }
    if {[lindex $fields 0] eq $level && [lindex $fields 1] ni $expected} {
      lappend expected [lindex $fields 1]
    }
  }
  close $channel
  return $expected
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Cell type and threshold flavor from the master name, INVx2 and L from INVx2_ASAP7_75t_L
proc cell_type {master} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> type flavor]} {
    return [list [$master getName] ""]
  }
  return [list $type $flavor]
}

# Name part of a spare of that type, as the flow gives it: nand2 for NAND2x1
proc name_kind {type} {
  return [string tolower [regsub {x[0-9p]+$} $type ""]]
}

proc box_text {box} {
  return [format "(%.3f %.3f) to (%.3f %.3f)" {*}[lmap value $box {microns $value}]]
}

# CLOCK
# Follows the net up through buffers and inverters of the tree to the clock port
proc on_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port} {
        return 1
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return 0
    }
    set inputs {}
    foreach iterm [[[lindex $drivers 0] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# ISLANDS
# Sorts the spare_NN_KIND_I instances into islands and counts them by type and flavor;
# every other cell with signal pins, taps, fill and decaps left out, is functional
proc census_islands {block} {
  set islands [dict create]
  set type_counts [dict create]
  set flavor_counts [dict create]
  set functional {}
  set signal_masters [dict create]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} $name -> number]} {
      if {[string match spare_* $name]} {
        miss names "$name is not named as a spare of an island"
      }
      if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      if {![dict exists $signal_masters $master]} {
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
          }
        }
        dict set signal_masters $master $signal
      }
      if {[dict get $signal_masters $master]} {
        set box [$inst getBBox]
        lappend functional [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $name]
      }
      continue
    }

    lassign [cell_type $master] type flavor
    set island spare_$number
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island box] x_low y_low x_high y_high
      set corners [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    }
    dict set islands $island box $corners
    dict update islands $island record {
      dict incr record cells
      dict lappend record insts $inst
      dict set record types $type [expr {[dict exists $record types $type] ? [dict get $record types $type] + 1 : 1}]
    }
    dict incr type_counts $type
    dict incr flavor_counts [expr {$flavor eq "" ? "none" : $flavor}]
  }
  return [list $islands $type_counts $flavor_counts $functional]
}

# Tie cells drive their own tie net. A free spare takes every input from its island's
# tie nets and leaves its output open; a spare with an input on any other net or a
# connected output is in use. A flop's clock pin must reach the clock port, free or in
# use, so it is left out of the use test; a clock pin on another net is a miss and
# counts as use. The DEF reader gives a FIXED component the status FIRM.
proc check_island {block island record} {
  foreach inst [dict get $record insts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [lindex [cell_type $master] 0]
    if {[string match ${island}_tie_* $name]} {
      if {![dict exists $::island_ties $type]} {
        miss ties "$name is a [$master getName], not a tie cell of the plan's mix"
      }
    } elseif {![dict exists $::island_spares $type]} {
      miss spares "$name is a [$master getName], not a cell of the plan's mix"
    } elseif {![string match ${island}_[name_kind $type]_* $name]} {
      miss spares "$name is a [$master getName], not the cell its name gives"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss placement "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[lindex [cell_type $master] 1] ne $::spare_flavor} {
      miss flavor "$name is a [$master getName], not $::spare_flavor"
    }
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
        miss supply "$name/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }

  set tie_nets {}
  foreach inst [dict get $record insts] {
    if {![string match ${island}_tie_* [$inst getName]]} {
      continue
    }
    set net_name [regsub {_tie_(\d+)$} [$inst getName] {_low_\1}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      miss ties "no tie net $net_name"
      continue
    }
    lappend tie_nets $net_name
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        set drives 1
      }
    }
    if {!$drives} {
      miss ties "[$inst getName] does not drive net $net_name"
    }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {![string match ${island}_* $load]} {
        miss ties "net $net_name reaches $load, outside $island"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      miss ties "net $net_name reaches a port"
    }
  }
  if {[llength $tie_nets] == 0} {
    miss ties "$island has no tie net"
  }

  foreach inst [dict get $record insts] {
    set name [$inst getName]
    if {[string match ${island}_tie_* $name]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend connections "$pin [$net getName]"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          miss pins "$name/$pin is open"
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {![on_clock $net]} {
            miss pins "$name/$pin is on [$net getName], which does not reach port $::clock_port"
            lappend connections "$pin [$net getName]"
          }
        } elseif {[$net getName] ni $tie_nets} {
          lappend connections "$pin [$net getName]"
        }
      }
    }
    if {[llength $connections] > 0} {
      dict set ::in_use $name [list $island [lindex [cell_type [$inst getMaster]] 0] $connections]
    }
  }
}

# REACH
# Manhattan distance from each functional cell's centre to the nearest island box.
# Cells are sorted into buckets; a bucket's candidates are the islands whose least
# distance to the bucket is within the greatest distance from the bucket to the
# nearest island, so each cell is measured against a few islands only.
proc box_distance {x y box} {
  lassign $box x_low y_low x_high y_high
  return [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
}

proc reach {functional boxes bucket} {
  set buckets [dict create]
  foreach cell $functional {
    lassign $cell x y
    dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $cell
  }
  set worst [list -1 "" 0 0]
  dict for {key cells} $buckets {
    lassign $key column row
    set x_low [expr {$column * $bucket}]
    set y_low [expr {$row * $bucket}]
    set x_high [expr {$x_low + $bucket}]
    set y_high [expr {$y_low + $bucket}]
    set least {}
    set bound {}
    foreach box $boxes {
      lassign $box b_x_low b_y_low b_x_high b_y_high
      set gap [expr {max($b_x_low - $x_high, 0, $x_low - $b_x_high) + max($b_y_low - $y_high, 0, $y_low - $b_y_high)}]
      set far 0
      foreach x [list $x_low $x_high] {
        foreach y [list $y_low $y_high] {
          set far [expr {max($far, [box_distance $x $y $box])}]
        }
      }
      lappend least $gap
      set bound [expr {$bound eq "" ? $far : min($bound, $far)}]
    }
    set candidates {}
    foreach box $boxes gap $least {
      if {$gap <= $bound} {
        lappend candidates $box
      }
    }
    foreach cell $cells {
      lassign $cell x y name
      set nearest {}
      foreach box $candidates {
        set distance [box_distance $x $y $box]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $name $x $y]
      }
    }
  }
  return $worst
}

# CENSUS
proc census {level def} {
  set lefs $::kit_lefs
  if {$level eq "isp_top"} {
    lappend lefs $::platform_lef/fakeram_256x128.lef \
      [input_setting CENSUS_TILE_LEF build/isp_tile/views/isp_tile.lef]
  }
  set expected [read_used_list $::used_list $level]
  set block [read_block $def $lefs]
  set ::dbu [$block getDbUnitsPerMicron]
  set limits [dict get $::plan $level]

  set ::in_use [dict create]
  lassign [census_islands $block] islands type_counts flavor_counts functional
  if {[dict size $islands] == 0} {
    error "no spare cells in $def"
  }

  # Totals
  set spares 0
  dict for {type count} $::island_spares {
    incr spares [expr {[dict exists $type_counts $type] ? [dict get $type_counts $type] : 0}]
  }
  set ties 0
  dict for {type count} $::island_ties {
    incr ties [expr {[dict exists $type_counts $type] ? [dict get $type_counts $type] : 0}]
  }
  line "islands [dict size $islands] (plan [dict get $limits islands])"
  line "spares $spares (plan [dict get $limits spares])"
  line "tie cells $ties (plan [dict get $limits ties])"
  if {[dict size $islands] != [dict get $limits islands]} {
    miss islands "[dict size $islands], plan [dict get $limits islands]"
  }
  for {set number 0} {$number < [dict get $limits islands]} {incr number} {
    if {![dict exists $islands [format spare_%02d $number]]} {
      miss islands "no [format spare_%02d $number]"
    }
  }
  if {$spares != [dict get $limits spares]} {
    miss spares "$spares, plan [dict get $limits spares]"
  }
  if {$ties != [dict get $limits ties]} {
    miss ties "$ties, plan [dict get $limits ties]"
  }

  # Cell types
  line ""
  line [format "%-10s %6s %6s" "cell type" count plan]
  set mix [dict merge $::island_spares $::island_ties]
  dict for {type per_island} $mix {
    set count [expr {[dict exists $type_counts $type] ? [dict get $type_counts $type] : 0}]
    set wanted [expr {$per_island * [dict get $limits islands]}]
    line [format "%-10s %6d %6d" $type $count $wanted]
    if {$count != $wanted} {
      miss cells "$type $count, plan $wanted"
    }
  }
  dict for {type count} $type_counts {
    if {![dict exists $mix $type]} {
      line [format "%-10s %6d %6d" $type $count 0]
    }
  }
  line "flavors: [join [lmap {flavor count} [lsort -stride 2 $flavor_counts] {string cat "$flavor $count"}] {, }]"

  # Islands
  line ""
  line [format "%-9s %-40s %5s" island "box (um)" cells]
  set boxes {}
  foreach island [lsort [dict keys $islands]] {
    set record [dict get $islands $island]
    lappend boxes [dict get $record box]
    line [format "%-9s %-40s %5d" $island [box_text [dict get $record box]] [dict get $record cells]]
    dict for {type per_island} $mix {
      set count [expr {[dict exists $record types $type] ? [dict get $record types $type] : 0}]
      if {$count != $per_island} {
        miss $island "$type $count, plan $per_island"
      }
    }
    check_island $block $island $record
  }

  # Spares in use
  line ""
  line "spares in use [dict size $::in_use], expected [llength $expected]\
    ([expr {$::used_list eq "" ? "no list" : $::used_list}])"
  if {[dict size $::in_use] > 0} {
    line [format "%-9s %-20s %-8s %s" island instance cell "pins in use"]
  }
  foreach name [lsort [dict keys $::in_use]] {
    lassign [dict get $::in_use $name] island type connections
    line [format "%-9s %-20s %-8s %s" $island $name $type [join $connections {, }]]
  }
  foreach name [lsort [dict keys $::in_use]] {
    if {$name ni $expected} {
      miss used "$name is in use, not on the expected list"
    }
  }
  foreach name [lsort $expected] {
    if {[dict exists $::in_use $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss used "$name is on the expected list, no such instance in $level"
    } elseif {![regexp {^(spare_\d+)_[a-z0-9]+_\d+$} $name -> island]
        || ![dict exists $islands $island] || [string match ${island}_tie_* $name]} {
      miss used "$name is on the expected list, not a spare"
    } else {
      miss used "$name is on the expected list, not in use"
    }
  }

  # Spares left
  line ""
  set types [dict keys $::island_spares]
  line "spares left"
  line [format "%-9s [string repeat { %7s} [llength $types]] %5s %5s" island {*}$types left used]
  set type_left [dict create]
  set left_total 0
  foreach island [lsort [dict keys $islands]] {
    set left [dict create]
    set used 0
    foreach inst [dict get $islands $island insts] {
      set name [$inst getName]
      set type [lindex [cell_type [$inst getMaster]] 0]
      if {[dict exists $::in_use $name]} {
        incr used
      } elseif {[dict exists $::island_spares $type] && ![string match ${island}_tie_* $name]} {
        dict incr left $type
        dict incr type_left $type
        incr left_total
      }
    }
    set counts [lmap type $types {expr {[dict exists $left $type] ? [dict get $left $type] : 0}}]
    line [format "%-9s [string repeat { %7d} [llength $types]] %5d %5d" \
      $island {*}$counts [tcl::mathop::+ 0 {*}$counts] $used]
  }
  set counts [lmap type $types {expr {[dict exists $type_left $type] ? [dict get $type_left $type] : 0}}]
  line [format "%-9s [string repeat { %7d} [llength $types]] %5d %5d" \
    total {*}$counts $left_total [dict size $::in_use]]

  # Reach
  line ""
  if {[llength $functional] == 0} {
    error "no functional cells in $def"
  }
  lassign [reach $functional $boxes [expr {10 * $::dbu}]] distance name x y
  set distance_um [microns $distance]
  line [format "reach %.1f um (plan at most %g um), worst cell %s at (%.3f, %.3f), of %d functional cells" \
    $distance_um [dict get $limits reach_um] $name [microns $x] [microns $y] [llength $functional]]
  if {$distance_um > [dict get $limits reach_um]} {
    miss reach [format "%.1f um from %s to the nearest island, plan at most %g um" \
      $distance_um $name [dict get $limits reach_um]]
  }
}

# RUN
line "spare census $level: $final_def"
set start [clock milliseconds]
if {[catch {census $level $final_def} message]} {
  miss census "cannot finish: $message"
}
puts [format "run time %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
line [expr {$miss_count == 0 ? "spare census $level: pass" :
  "spare census $level: fail, $miss_count [expr {$miss_count == 1 ? {miss} : {misses}}]"}]
if {[catch {
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
} message]} {
  puts "spare census $level: cannot write $report_file: $message"
  exit 1
}
exit [expr {$miss_count > 0}]
