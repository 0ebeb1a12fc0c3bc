lassign $argv top out_dir tile_views num_tiles
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first and sets the units (ps, fF). The macros' views come last,
# since they are in ns and pF.
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$tile_views ne "-"} {
    read_liberty $tile_views/isp_tile_SS.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$tile_views ne "-"} {
    read_lef $tile_views/isp_tile.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Flip-flops come only from the DFFHQN family, whose scan twins (SDFH) the
# layout swaps in. DFFHQx4 has no scan twin, and no scan flop has an
# asynchronous reset. The platform's smallest cells stay out as in layout.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_clock_gating -off

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off's
# RTL check and the equivalence checker pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set read_options [list -top $top]
if {$top eq "isp_top"} {
    lappend read_options -blackbox isp_tile
    if {$num_tiles ne "-"} {
        lappend read_options -parameter NUM_TILES=$num_tiles
    }
}
read_rtl {*}$read_options {*}$sources

set sdc_mode func
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# The clock gates are instantiated by hand, and one held open by its enable
# would else become a wire.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
# The tile is built at high effort: at medium its netlist for 625 ps filled 69.3% of
# the frozen core at the floorplan, over the plan's 68 +/- 1%
set effort [expr {$top eq "isp_tile" ? "high" : "medium"}]
file mkdir $out_dir
synthesize -effort $effort -stages $out_dir/stages

# REPORTS
proc write_summary {file} {
    set cells 0
    set flops 0
    set buffers 0
    set inverters 0
    set clock_gates 0
    set slvt 0
    set area 0.0
    set macros {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
            dict incr macros $master
            continue
        }
        incr cells
        set area [expr {$area + [get_property $cell area]}]
        if {[string match DFF* $master]} { incr flops }
        if {[string match ICG* $master]} { incr clock_gates }
        if {[get_property $cell is_buffer]} { incr buffers }
        if {[get_property $cell is_inverter]} { incr inverters }
        if {[string match *_SL $master]} { incr slvt }
    }
    set channel [open $file w]
    puts $channel "cells $cells"
    puts $channel "flops $flops"
    puts $channel "buffers $buffers"
    puts $channel "inverters $inverters"
    puts $channel "clock_gates $clock_gates"
    puts $channel [format "area_um2 %.1f" $area]
    puts $channel [format "slvt_percent %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
    puts $channel [format "worst_slack_ps %.1f" [worst_slack -max]]
    dict for {master count} $macros {
        puts $channel "macro $master $count"
    }
    close $channel
}

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_summary $out_dir/summary.txt
