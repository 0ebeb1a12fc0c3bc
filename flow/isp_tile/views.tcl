source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every model takes the slow clock-to-output
set corner [setting VIEW_CORNER $setup_corner]
set stage [setting VIEW_STAGE 3_place]

read_corner_libraries $corner
read_db $pnr_dir/$stage.odb
if {$stage in $clock_tree_stages} {
  set ::clock_tree_built 1
}
read_sdc $views_sdc_file
source $platform/setRC.tcl
timer_tool_setup

if {$stage in $clock_tree_stages} {
  set_propagated_clock [all_clocks]
}
if {$stage in $routed_stages} {
  extract_for_timing $pnr_dir/$stage.def $views_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_corner_model $corner $views_dir/${design}_$corner.lib
if {$corner eq $setup_corner} {
  write_abstract $views_dir/$design.lef
}
