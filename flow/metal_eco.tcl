# METAL-ONLY PATCHES
# A pin leaves its net for another, which is made if it doesn't exist yet
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    puts "eco: cut $inst_name/$pin_name from [$old_net getName]"
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: made $inst_name/$pin_name on $net_name"
}

proc eco_set_dont_touch {value inst_names net_names} {
  set block [ord::get_db_block]
  foreach name $inst_names {
    [$block findInst $name] setDoNotTouch $value
  }
  foreach name $net_names {
    [$block findNet $name] setDoNotTouch $value
  }
}

# Master, place, orientation and status of every cell, to show that a patch moved,
# added, removed or resized none
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $cells
}

proc compare_cells {before} {
  set after [cell_snapshot]
  set changed 0
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      puts "eco: removed $name ($cell)"
      incr changed
    } elseif {[dict get $after $name] ne $cell} {
      puts "eco: changed $name ($cell -> [dict get $after $name])"
      incr changed
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      puts "eco: added $name ($cell)"
      incr changed
    }
  }
  return $changed
}
