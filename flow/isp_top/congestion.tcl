source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 3_place

# SPINE AT GLOBAL ROUTE
# The spine is judged from the placed design before the clock tree, so a floorplan
# fault shows before any detailed routing.
# The router writes its congestion report only where a gcell still overflows at the
# end, so an old report is removed first, and an empty one stands for none.
set_routing_resources
set congestion_file $pnr_dir/3_place_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing

set report $pnr_dir/3_place_spine.rpt
file delete $report
report_sram_band_wires $report
if {![file exists $congestion_file]} {
  close [open $congestion_file w]
  set out [open $report a]
  puts $out "no gcell overflows at the end of global route; the router wrote no congestion report"
  close $out
}
report_congestion_map $congestion_file $report
report_path_kinds $report
