# BLOCK VIEWS
# The block's timing model for each corner and, in the slow session, its abstract,
# from the final database on its extracted wires
source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every model takes the slow clock-to-output
set corner [setting VIEW_CORNER $setup_corner]
set views_dir [setting ISP_TOP_VIEWS_DIR $root/build/isp_top/views]
set views_sdc_file [setting ISP_TOP_VIEWS_SDC $root/constraints/isp_top_views.sdc]
file mkdir $views_dir

read_corner_libraries $corner
read_macro_libraries $corner
read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $views_sdc_file
source $platform/setRC.tcl
timer_tool_setup
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final.spef

write_corner_model $corner $views_dir/${design}_$corner.lib
if {$corner eq $setup_corner} {
  write_abstract $views_dir/$design.lef
}
