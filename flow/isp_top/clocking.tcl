# CLOCK TRUNKS
# A chain of buffers from the driver net east along one row, the last at the given
# x; returns the chain's nets, the last of which the tree is built from.
proc build_clock_trunk {name driver_net master_name stages first_x last_x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set row_origin [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set row_y [expr {$row_origin + floor(($y - $row_origin) / $::row_height) * $::row_height}]
  set nets {}
  set previous $driver_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$first_x + $stage * ($last_x - $first_x) / ($stages - 1)}]
    set x [expr {round($x / $::site_width) * $::site_width}]
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    # Each net gets a name of its own, since a net named as its driver reads in SPEF
    # as that cell's pin and loses its parasitics in the timer
    set net [odb::dbNet_create $block ${name}_${stage}_output]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus PLACED
    lappend nets $net
    set previous $net
  }
  return $nets
}

proc move_pins_to_net {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK SINKS
proc pin_y_um {iterm} {
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
}

# 1 if the net's clock passes no clock gate on its way back to the port
proc is_ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# The leaf net of the ungated register nearest the pin
proc nearest_ungated_leaf {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best "NULL"
  set best_distance 0
  set checked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best ne "NULL" && $distance >= $best_distance} {
      continue
    }
    set name [$net getName]
    if {![dict exists $checked $name]} {
      dict set checked $name [is_ungated_clock_net $net]
    }
    if {[dict get $checked $name]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no ungated register near [[$iterm getInst] getName]"
  }
  return $best
}

# A copy of the leaf's own buffer drives the pin from the net the given number of
# levels above the leaf, so the pin leads the leaf's registers by about that many
# buffer delays, and the leaf keeps its load and arrival. The climb stops below the
# trunk, whose nets are kept as placed.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc drive_from_above_leaf {iterm leaf_net levels name} {
  set block [ord::get_db_block]
  set leaf_driver [driver_inst $leaf_net]
  if {$leaf_driver eq "NULL"} {
    error "leaf net [$leaf_net getName] has no driver"
  }
  set source_net $leaf_net
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_inst $source_net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set above [[$driver findITerm A] getNet]
    if {[$above isDoNotTouch] || [llength [$above getBTerms]] > 0} {
      break
    }
    set source_net $above
  }
  set inst [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $source_net]
}

# TILE INSERTION FROM ITS VIEW
# The tile's clock pin carries min_clock_tree_path and max_clock_tree_path tables,
# indexed by the slew at the pin: the earliest and latest of the tile's own flops.
proc clock_tree_path_table {lib_file pin kind} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  if {![regexp -start $start -indices "timing_type : ${kind}_clock_tree_path;" $text at]} {
    error "$lib_file gives pin $pin no ${kind}_clock_tree_path"
  }
  if {![regexp -start [lindex $at 1] {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "$lib_file: no rise table for ${kind}_clock_tree_path of pin $pin"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "$lib_file: no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

# Linear in the slew, and straight on past either end as the timer does
proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# TILE PIN BALANCE
# Latest late arrival of a tile's flops: its pin's and the view's insertion at the
# pin's slew. Read with the slow corner's late arrivals only, which two loaded
# corners leave whole.
proc tile_flops_late {pin table} {
  return [expr {[get_property $pin arrival_max_rise] + [table_value $table [get_property $pin slew_max_rise]]}]
}

proc top_registers_late {} {
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    set late [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$late eq "" || ![string is double -strict $late]} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "no top register found"
  }
  return $latest
}

# Sizes the leaf buffer of each tile's clock pin, from the masters given, so that the
# tile's latest flop comes closest to the target; where even the slowest leaves the
# tile more than the given shortfall early, a spare buffer goes in ahead of the leaf
# and the sizing is tried again. Returns the rows of a short report.
proc balance_tile_pins {table target shortfall max_slew masters spare_master} {
  set block [ord::get_db_block]
  set rows {}
  foreach tile [lsort -command by_index [instances_of $::tile_master]] {
    set iterm [$tile findITerm $::clock_port]
    set net [$iterm getNet]
    set pin [get_pins "[$tile getName]/$::clock_port"]
    set leaf [driver_inst $net]
    if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} {
      error "the clock pin of [$tile getName] has no leaf of its own"
    }
    set before [tile_flops_late $pin $table]
    set spares 0
    while {1} {
      set best ""
      set best_late ""
      foreach name $masters {
        $leaf swapMaster [[ord::get_db] findMaster $name]
        set late [tile_flops_late $pin $table]
        if {[get_property $pin slew_max_rise] > $max_slew} {
          continue
        }
        if {$best eq "" || abs($late - $target) < abs($best_late - $target)} {
          set best $name
          set best_late $late
        }
      }
      if {$best eq ""} {
        set best [lindex $masters 0]
      }
      $leaf swapMaster [[ord::get_db] findMaster $best]
      set late [tile_flops_late $pin $table]
      if {$target - $late <= $shortfall || $spares >= 2} {
        break
      }
      set input [[$leaf findITerm A] getNet]
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster $spare_master] \
        clock_tile_balance_[name_index [$tile getName]]_$spares]
      set spare_net [odb::dbNet_create $block [$spare getName]_output]
      $spare_net setSigType CLOCK
      [$leaf findITerm A] disconnect
      [$spare findITerm A] connect $input
      [$spare findITerm Y] connect $spare_net
      [$leaf findITerm A] connect $spare_net
      $spare setLocation {*}[lrange [$leaf getLocation] 0 1]
      $spare setPlacementStatus PLACED
      incr spares
    }
    lappend rows [format "%-22s %8.1f %8.1f %-22s %d" [$tile getName] $before $late $best $spares]
  }
  return $rows
}
