# THRESHOLD VOLTAGE SHARE
proc flavor_census {flavor} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

proc output_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_gates_of_flavor {flavor} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG*_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc swap_flavor {insts from to} {
  set db [ord::get_db]
  foreach inst $insts {
    set name [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "cannot swap [$inst getName] to $name"
    }
  }
}

# Returns SLVT cells to LVT, those with the most setup slack first, until the share is
# under the cap; a batch that takes the worst slack under the floor is taken back.
proc cap_flavor_share {flavor base_flavor cap_pct slack_floor {batch_size 400}} {
  while {1} {
    lassign [flavor_census $flavor] count total
    set excess [expr {$count - int(floor($cap_pct / 100.0 * $total))}]
    if {$excess <= 0} {
      return [list $count $total]
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
        set slack [output_slack [$inst getName]]
        if {$slack > $slack_floor} {
          lappend candidates [list $inst $slack]
        }
      }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set batch [lmap entry [lrange $candidates 0 [expr {min($excess, $batch_size) - 1}]] {lindex $entry 0}]
    if {[llength $batch] == 0} {
      return [list $count $total]
    }
    swap_flavor $batch $flavor $base_flavor
    while {[sta::worst_slack -max] < $slack_floor && [llength $batch] > 0} {
      set keep [expr {[llength $batch] / 2}]
      swap_flavor [lrange $batch $keep end] $base_flavor $flavor
      set batch [lrange $batch 0 [expr {$keep - 1}]]
      if {$keep == 0} {
        return [flavor_census $flavor]
      }
    }
  }
}

# Setup repair on LVT alone first, as read_stage bars SLVT. SLVT is then allowed where the
# slack stays under the margin, and its share is brought back under the cap from the
# cells with most slack.
proc repair_setup_lvt_first {margin cap_pct parasitics} {
  repair_timing -setup -setup_margin $margin -skip_vt_swap
  detailed_placement
  {*}$parasitics

  if {[sta::worst_slack -max] < $margin} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use_cells
    repair_timing -setup -setup_margin $margin
    set_dont_use $::slvt_cells
    detailed_placement
    {*}$parasitics
  }

  set slack_floor [expr {min(0.0, [sta::worst_slack -max])}]
  lassign [cap_flavor_share SL L $cap_pct $slack_floor] slvt_count cell_count
  puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt_count / $cell_count}] $cell_count]
}
