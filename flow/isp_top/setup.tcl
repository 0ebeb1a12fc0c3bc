# DESIGN
set design isp_top
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
source [file join $root flow common procs.tcl]
source [file join $root flow isp_top scan.tcl]

set netlist [setting ISP_TOP_NETLIST $root/build/isp_top/synth/isp_top.v]
set sdc_file [setting ISP_TOP_SDC $root/constraints/isp_top.sdc]
set pnr_dir [setting ISP_TOP_PNR_DIR $root/build/isp_top/pnr]
set tile_views_dir [setting ISP_TILE_VIEWS_DIR $root/build/isp_tile/views]
file mkdir $pnr_dir

set_thread_count [setting THREADS 8]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# LVT carries the design; SLVT is loaded for repair by slack and capped at 35% of cells
set vt_flavors {L SL}
set corner_libs {
  SS {220123 220122 211120}
  FF {220123 220122 211120}
  TT {220123 220122 211120}
}
set setup_corner SS
set hold_corner FF

set slvt_cells *_ASAP7_75t_SL
set slvt_cap_pct 35
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICGx*DC*}

# CLOCK
# Two trunks of BUFx16f, one in each logic band, with stages about 85 um apart
# between the west core edge and the die centre. The tree below them is built of
# BUFx4 to BUFx12, estimated on M5 as the tile's is; with BUFx12f and BUFx16f and
# leaves at 50 ps the spine drew 8.3 mW, 42% of the top's own logic (run R40). Trunk
# and tree are SLVT, as in the tile, because the derates spread arrivals in
# proportion to the delay. Leaves aim at 60 ps at SS, and the builder is held to
# 10 ps of skew where it takes a limit.
set clock_port clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_stages 4
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_slew_target_ps 60
set clock_skew_target_ps 10
# The tiles' latest flop is aimed this far ahead of the latest top register: 4 ps
# centres the tiles' narrower window in the top registers' (92 against 85 ps in flat
# timing), and flat timing reads the tile's latest flop 7 ps after its view does.
set tile_lead_ps 11
set tile_leaf_masters {}
foreach size {16f 12f 10 8 6f 5 4f 4 3 2} {
  lappend tile_leaf_masters BUFx${size}_ASAP7_75t_SL
}
foreach size {12f 10 8 6f 5 4f 4 3 2} {
  lappend tile_leaf_masters BUFx${size}_ASAP7_75t_L
}
# Taken a level higher for the SRAM clock gate's own delay, the hook-ups loaded nets
# next to the trunk and the top's skew rose to 151.5 ps at SS, so the gates hang as
# the SRAMs did. Hold repair covers the SRAMs' 50 ps of hold.
set sram_clock_levels 3

# SPARES
# The tile's islands, in 12 columns on the centre lines of the two logic bands and of
# the spine. A spine point that falls on an SRAM takes the nearest free sites along
# its rows, which lie in a register channel, the crossbar or the band's ends.
set spare_rows {
  {TIELOx1 SDFHx1 SDFHx1 INVx2 INVx2 INVx2}
  {TIELOx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1}
}
set spare_cells [lmap row $spare_rows {lmap cell $row {string cat $cell _ASAP7_75t_L}}]
set spare_columns 12
set spare_islands 36
set spare_reach_y_um 7.5
set spare_reach_um 65

# SETUP AND HOLD
# With wires extracted as sign-off extracts them, the top's final reading on release
# 1.6's first layouts is within 0.35 ps of sign-off's, and flat timing reads up to
# 2.06 ps worse in setup at the tile pins and 1.53 ps in hold at FF (run R59). Each
# margin is that taken up to 1 ps, with 1 ps more for the movement between layouts:
# repair aims 4 ps past zero, and the final stage stops under 4 ps of setup or 3 ps
# of hold.
set setup_margin_ps 4
set eco_allowance_ps 2
set hold_floor_ps 3

# The kit's delay cells fall under the *xp* pattern of dont_use_cells and are freed
# for hold repair alone: with buffers only it took 1,466 cells, with them 850. Hold
# repair aims 2 ps above the floor.
set hold_margin_ps 5

# The top's cells take a tenth of its core, so repair may spend area for speed: 10% of
# area for 1% of the period, where the router's default stops at about 3%
set repair_area_per_period_pct [setting ISP_TOP_AREA_PER_PERIOD 10]
set hold_cells HB*xp67_ASAP7_75t_L

# Clock limits of the specification, and the plan's budget from the port to a tile pin:
# what the 620 ps budget from the port to any flop leaves above the tile's own 250 ps.
# Release 1.4's smaller clock buffers took the tile pins to 325 ps and the tiles' own
# trees to 193 ps at SS (run R44).
set clock_insertion_cap_ps 640
set clock_skew_cap_ps 120
set tile_insertion_cap_ps 380
set tile_branch_budget_ps 370

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7

# FILL
# Each flavor fills with its own cells, as a gap must keep the implant of its row.
# Fill goes in before detailed routing, so that the router works around it.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# POWER AND IR DROP
# Static drop at the typical corner with vectorless activity. Each SRAM draws the
# specification's 3 mW and each tile the power of its own analysis. The block is fed
# by bumps on its M9 straps: each rail has one every 43.2 um both ways, VSS half a
# pitch off VDD, and a bump's 16 um pad takes its rail's strap at points 4 um apart.
set ir_corner TT
set ir_supply_v 0.70
set ir_input_activity 0.1
set sram_power_w 0.003
set tile_power_report $root/build/isp_tile/pnr/ir/power.rpt
set ir_limit_pct 2.0
set bump_supply_layer M9
set bump_pitch 43.2
set bump_pad 16.0
set bump_point_step 4.0

# MACROS
# The SRAM has a typical view only; the constraints derate its arcs for every corner.
set sram_master fakeram_256x128
set sram_lef $platform/lef/fakeram_256x128.lef
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib
set tile_master isp_tile
set tile_lef $tile_views_dir/isp_tile.lef
set macro_lefs [list $sram_lef $tile_lef]

# The tile's timing views give its own clock insertion as the clock pin's
# max_clock_tree_path, which the timer counts at the tile clock pins, also before the
# top's tree is built.

# SCAN
# Sixteen top chains, half of them a half of the die, each with three tile chains
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set top_scan_chains 16
set tile_scan_chains 4
set scan_end_flops 16
set scan_band_height 4.32
set synchronizer_pattern {*sync*}

# UNITS
# Register names of each unit, as regular expressions on the flat netlist. The
# configuration bus stages and the reset distribution registers stay out of the
# decoder's region, so that the placer carries them toward the units they serve.
set unit_patterns [dict create \
  crossbar {^u_crossbar\.} \
  input_stage_0 {^u_input_stage0\.} \
  input_stage_1 {^u_input_stage1\.} \
  output_stage_0 {^u_output_stage0\.} \
  output_stage_1 {^u_output_stage1\.} \
  config_decoder {^u_cfg_decoder\.(?!stage_|g_stage)|^u_reset_ctrl\.(u_sync|stretch)} \
  error_registers {^u_error_registers\.} \
  line_buffer_0 {^g_channel\[0\]\.} \
  line_buffer_1 {^g_channel\[1\]\.} \
]

# INSTANCES
# Number in brackets in an instance name, as in g_tile[3].u_tile; position 0 is the first.
proc name_index {name {position 0}} {
  set numbers [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
  return [lindex $numbers [expr {2 * $position + 1}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc by_index {a b} {
  return [expr {[name_index [$a getName]] - [name_index [$b getName]]}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc is_single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![is_register $inst] && ![[$inst getMaster] isBlock]}]
}

# LIBRARIES
proc read_macro_libraries {corners} {
  foreach corner $corners {
    read_liberty -corner $corner $::sram_lib
    read_liberty -corner $corner $::tile_views_dir/isp_tile_$corner.lib
  }
}

proc read_netlist {} {
  set corners [list $::setup_corner $::hold_corner]
  read_corner_libraries $corners
  read_macro_libraries $corners
  read_cell_lefs
  read_lef $::sram_lef
  read_lef $::tile_lef
  read_verilog $::netlist
  link_design $::design
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  timer_tool_setup
  repair_tool_setup $::repair_area_per_period_pct
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

proc load_stage {name} {
  set corners [list $::setup_corner $::hold_corner]
  read_corner_libraries $corners
  read_macro_libraries $corners
  read_db $::pnr_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  timer_tool_setup
  repair_tool_setup $::repair_area_per_period_pct
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

# ROUTING RESOURCES
# Signals use M2 to M7. Over the SRAMs, M5 and M7 stay free for the SRAM supply. M6
# over them is left whole: held to 65% of its tracks, the gcells at every SRAM edge
# kept one track and overflowed (1,336 edges), while the wires over one SRAM use
# under 15% of its tracks. Clock nets above the leaves take M5 to M7, so that the
# trunks run east on M6.
#
# The gaps between SRAM pairs are under 1 um wide, and vertical wires through them
# took more than the gcells there have; they are closed to vertical wires.
proc set_routing_resources {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
  set boxes {}
  foreach inst [instances_of $::sram_master] {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
    set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
    lappend boxes $region
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$gap > 0 && $gap < 2.0} {
      set region [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
      foreach layer {M3 M5 M7} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
  }
}
