# SPARE ISLANDS
# An island is two adjacent rows of spare cells. Each row starts with a tie cell that
# holds every input of the row low; outputs stay open.

proc spare_grid_points {columns ys} {
  set core [[ord::get_db_block] getCoreArea]
  set low [ord::dbu_to_microns [$core xMin]]
  set pitch [expr {([ord::dbu_to_microns [$core xMax]] - $low) / $columns}]
  set points {}
  foreach y $ys {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$low + ($column + 0.5) * $pitch}] $y]
    }
  }
  return $points
}

proc spare_row_y_lines {rows} {
  set core [[ord::get_db_block] getCoreArea]
  set low [ord::dbu_to_microns [$core yMin]]
  set pitch [expr {([ord::dbu_to_microns [$core yMax]] - $low) / $rows}]
  set ys {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend ys [expr {$low + ($row + 0.5) * $pitch}]
  }
  return $ys
}

# Row levels bottom up, each as {y_low y_high x_origin orient site_width segments}, in
# DBU. A level may be cut into several segments around macros.
proc spare_rows_table {} {
  set levels [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set key [$box yMin]
    if {![dict exists $levels $key]} {
      dict set levels $key [list [$box yMin] [$box yMax] [$box xMin] [$row getOrient] \
        [[$row getSite] getWidth] {}]
    }
    set level [dict get $levels $key]
    lset level 2 [expr {min([lindex $level 2], [$box xMin])}]
    lset level 5 [concat [lindex $level 5] [list [list [$box xMin] [$box xMax]]]]
    dict set levels $key $level
  }
  return [lsort -integer -index 0 [dict values $levels]]
}

# What stands in the rows before the functional cells are legalized: taps, macros
# with their halos, tiles, hard blockages and the islands placed so far
proc spare_blockers {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x_low [expr {$x_low - [$halo xMin]}]
      set y_low [expr {$y_low - [$halo yMin]}]
      set x_high [expr {$x_high + [$halo xMax]}]
      set y_high [expr {$y_high + [$halo yMax]}]
    }
    lappend boxes [list $x_low $y_low $x_high $y_high]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free x intervals of one row level, given the boxes that stand in it
proc spare_free_intervals {row boxes} {
  lassign $row y_low y_high x_origin orient site segments
  set taken {}
  foreach box $boxes {
    lassign $box b_x_low b_y_low b_x_high b_y_high
    if {$b_y_high > $y_low && $b_y_low < $y_high} {
      lappend taken [list $b_x_low $b_x_high]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set free {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment start x_high
    foreach interval $taken {
      lassign $interval taken_low taken_high
      if {$taken_high <= $start || $taken_low >= $x_high} {
        continue
      }
      if {$taken_low > $start} {
        lappend free [list $start $taken_low]
      }
      set start [expr {max($start, $taken_high)}]
    }
    if {$start < $x_high} {
      lappend free [list $start $x_high]
    }
  }
  return $free
}

# The site-aligned left edge nearest to x_wanted at which both rows fit their widths,
# or {} where none does
proc spare_best_left_edge {row_a row_b width_a width_b boxes x_wanted} {
  set site [lindex $row_a 4]
  set origin [lindex $row_a 2]
  set best {}
  foreach free_a [spare_free_intervals $row_a $boxes] {
    foreach free_b [spare_free_intervals $row_b $boxes] {
      set low [expr {max([lindex $free_a 0], [lindex $free_b 0])}]
      set high [expr {min([lindex $free_a 1] - $width_a, [lindex $free_b 1] - $width_b)}]
      set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
      if {$low > $high} {
        continue
      }
      set x [expr {$origin + round(double($x_wanted - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      if {$best eq "" || abs($x - $x_wanted) < abs($best - $x_wanted)} {
        set best $x
      }
    }
  }
  return $best
}

proc spare_row_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

proc spare_short_name {master_name} {
  return [string tolower [regsub {x[0-9p]+_ASAP7.*$} $master_name ""]]
}

# Places one island's rows at the nearest free sites within reach of the point. The
# rows' cells are created, placed LOCKED, tied and clocked. Returns the island's box in
# microns, or {} where nothing fits.
proc insert_spare_island {index point row_masters clock_net reach_x reach_y rows boxes_name} {
  upvar $boxes_name boxes
  set block [ord::get_db_block]
  lassign $point x_um y_um
  set x_point [ord::microns_to_dbu $x_um]
  set y_point [ord::microns_to_dbu $y_um]
  set reach_x [ord::microns_to_dbu $reach_x]
  set reach_y [ord::microns_to_dbu $reach_y]
  lassign [lmap masters $row_masters {spare_row_width $masters}] width_a width_b
  set width [expr {max($width_a, $width_b)}]

  # SITE SEARCH
  set near {}
  foreach box $boxes {
    if {[lindex $box 3] > $y_point - 2 * $reach_y && [lindex $box 1] < $y_point + 2 * $reach_y} {
      lappend near $box
    }
  }
  set best {}
  for {set row_index 0} {$row_index < [llength $rows] - 1} {incr row_index} {
    set row_a [lindex $rows $row_index]
    set row_b [lindex $rows [expr {$row_index + 1}]]
    set dy [expr {abs([lindex $row_a 1] - $y_point)}]
    if {$dy > $reach_y || [lindex $row_a 1] != [lindex $row_b 0]} {
      continue
    }
    set x [spare_best_left_edge $row_a $row_b $width_a $width_b $near [expr {$x_point - $width / 2}]]
    if {$x eq ""} {
      continue
    }
    set dx [expr {abs($x + $width / 2 - $x_point)}]
    if {$dx > $reach_x} {
      continue
    }
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $x $row_a $row_b]
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost x_left row_a row_b

  # CELLS
  set name [format spare_%02d $index]
  set row_number 0
  foreach masters $row_masters row [list $row_a $row_b] {
    lassign $row y_low y_high x_origin orient
    set tie_master [lindex $masters 0]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$row_number]
    # A netlist can't give a cell and a wire the same name, so the net has its own
    set tie_net [odb::dbNet_create $block ${name}_low_$row_number]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set x $x_left
    set counts [dict create]
    foreach master $masters {
      if {$x == $x_left} {
        set inst $tie
      } else {
        set kind [spare_short_name [$master getName]]
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y_low
      $inst setPlacementStatus LOCKED
      incr x [$master getWidth]
    }
    incr row_number
  }
  set x_high [expr {$x_left + $width}]
  set y_low [lindex $row_a 0]
  set y_high [lindex $row_b 1]
  lappend boxes [list $x_left $y_low $x_high $y_high]
  return [lmap value [list $x_left $y_low $x_high $y_high] {ord::dbu_to_microns $value}]
}

# Every point gets an island within half a pitch, or is reported as dropped. The
# report lists each island's point and box.
proc insert_spare_islands {points row_cells clock_net reach_x reach_y report_file} {
  set db [ord::get_db]
  set row_masters [lmap names $row_cells {lmap name $names {$db findMaster $name}}]
  set rows [spare_rows_table]
  set boxes [spare_blockers]
  set report [open $report_file w]
  puts $report [format "%-8s %9s %9s  %s" island x y box]
  set index 0
  set dropped 0
  foreach point $points {
    set box [insert_spare_island $index $point $row_masters $clock_net $reach_x $reach_y $rows boxes]
    if {$box eq ""} {
      puts $report [format "%-8s %9.3f %9.3f  dropped, no free sites within reach" - {*}$point]
      incr dropped
      continue
    }
    puts $report [format "%-8s %9.3f %9.3f  %s" [format spare_%02d $index] {*}$point \
      [join [lmap value $box {format %.3f $value}] " "]]
    incr index
  }
  close $report

  # DONT TOUCH
  # The supplies are joined first, because the global connection passes over a
  # dont_touch cell. Spare flops stay free, because the tree builder stops on a
  # dont_touch sink.
  global_connect
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return [list $index $dropped]
}
