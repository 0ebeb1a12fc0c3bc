set stage_db $::env(POWER_STAGE)
set netlist_file $::env(POWER_NETLIST)

read_db $stage_db

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have no signal pin and no model in the simulator's cell file,
# so they stay out of the netlist
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical_masters $netlist_file
puts "power netlist: [file tail $stage_db] -> $netlist_file, [llength $physical_masters] physical masters left out"
