# Clock tree census of one level's final layout at SS: every sink's chain of clock
# cells from the clock port, grouped by the chain's cell types, with the earliest
# early and latest late arrival of each group (derates included)
set level $::env(CENSUS_LEVEL)
set out_file $::env(CENSUS_OUT)
source flow/$level/setup.tcl

# LAYOUT AT SS
read_corner_libraries SS
if {$level eq "isp_top"} {
  read_macro_libraries SS
}
read_db $pnr_dir/6_final.odb
read_sdc $sdc_file
source $platform/setRC.tcl
read_spef $pnr_dir/6_final.spef
set_propagated_clock [all_clocks]

# WALK
# Buffers and clock gates carry the clock on; every other pin on a clock net is a sink
proc passes_clock {master} {
  return [regexp {^(BUF|INV|ICG)} $master]
}

set block [ord::get_db_block]
set groups [dict create]
set queue [list [list [[$block findBTerm $clock_port] getNet] {}]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net chain
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell [regsub {_ASAP7_75t_} $master _]
    if {[passes_clock $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [concat $chain $cell]]
        }
      }
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    set kind [expr {[string match isp_tile* $master] ? "tile pin" : [string match fakeram* $master] ? "SRAM" : "register"}]
    set key [list $kind [join $chain " "]]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count low high
      dict set groups $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set groups $key [list 1 $early $late]
    }
  }
}

# REPORT
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set out [open $out_file w]
puts $out "sinks\tkind\tearly\tlate\tcells from the port"
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row kind chain count early late
  puts $out [format "%d\t%s\t%.1f\t%.1f\t%s" $count $kind $early $late $chain]
}
close $out
