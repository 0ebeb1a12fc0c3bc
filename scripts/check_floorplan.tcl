# LIMITS
# Tile size: tiles start at 68% utilization, taps and fill left out
set utilization_pct 68.0
set utilization_tolerance_pct 1.0

# Layers, power and threshold voltage: tile signals M1 to M6 with supply pins on M6,
# top signals M1 to M7
set tile_top_layer M6
set tile_supply_layer M6
set top_top_layer M7

# Floorplan: six tiles a row, plain channels of at most 12 um
set channel_max_um 12.0
set north_orientation R0
set south_orientation MX

# Spine: the crossbar's centre holds no macro; its cells are found by name
set crossbar_prefix u_crossbar.
set crossbar_core_share 0.8

# Tile placement and Spine: masters of the tile and of the line-buffer SRAMs
set tile_master isp_tile
set sram_master fakeram_256x128

# Top-level ports: edge of every top port
set west_ports {s_axis* clk rst_n scan_en scan_in*}
set east_ports {m_axis* err_* scan_out*}

# Scan: four chains a tile, sixteen at the top, the longest at most 10% above the shortest.
# Spare cells: the spare flops are on no chain, and a spare flop on one fails below.
set tile_chains 4
set top_chains 16
set chain_spread_pct 10.0
set spare_pattern spare_*

# INPUTS
proc input_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input_setting CHECK_LEVEL ""]
set placed_def [input_setting CHECK_DEF build/$level/pnr/3_place.def]
set flow_dir [input_setting CHECK_FLOW_DIR flow]
set platform_lef [input_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
set kit_lefs [list $platform_lef/asap7_tech_1x_201209.lef \
  $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# RESULTS
set miss_count 0

proc miss {item text} {
  incr ::miss_count
  puts "MISS $item: $text"
}

proc figure {text} {
  puts "  $text"
}

# DESIGN READING
# Each DEF goes into a database of its own, so the tile's floorplan and placed views
# can sit beside the top.
proc read_block {def lefs} {
  foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc routing_level {block layer_name} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# Taps, fill, end caps and macros are not cells
proc is_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

# FLOW SETTINGS
# The level's settings file runs in an interpreter of its own, in which tool commands,
# sourced files, folder changes and file writes do nothing.
proc flow_settings {level} {
  set setup $::flow_dir/$level/setup.tcl
  if {![file readable $setup]} {
    error "cannot read $setup"
  }
  set child [interp create]
  interp eval $child {
    rename file real_file
    proc file {command args} {
      if {$command in {mkdir delete copy rename link attributes}} {
        return
      }
      return [real_file $command {*}$args]
    }
    rename source real_source
    proc source {args} {}
    proc cd {args} {}
    proc unknown {args} {}
    proc setting {name default} {
      if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
      }
      return $default
    }
  }
  interp eval $child [list real_source $setup]
  return $child
}

# Values of every signal layer or layer range that the settings or a set_routing_layers
# call give; supply layers are left to the grid
proc routing_ranges {level child} {
  set ranges {}
  foreach name [interp eval $child {info globals *_layer*}] {
    if {![regexp {_layers?$} $name] || [regexp {supply|power|ground} $name]} {
      continue
    }
    lappend ranges [list "$name in $::flow_dir/$level/setup.tcl" [interp eval $child [list set ::$name]]]
  }
  foreach file [concat [glob -nocomplain $::flow_dir/$level/*.tcl] [glob -nocomplain $::flow_dir/common/*.tcl]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach call [regexp -all -inline {set_routing_layers[^\n]*} $text] {
      foreach {whole option value} [regexp -all -inline {(-signal|-clock)\s+(\S+)} $call] {
        if {[regexp {^\$\{?(?:::)?(\w+)\}?$} $value -> variable]} {
          if {![catch {interp eval $child [list set ::$variable]} resolved]} {
            set value $resolved
          } elseif {![regexp -line "^\\s*set\\s+$variable\\s+(\\S+)\\s*$" $text -> value]} {
            miss settings "$file: cannot resolve $whole"
            continue
          }
        }
        lappend ranges [list "set_routing_layers $option in $file" $value]
      }
    }
  }
  return $ranges
}

proc check_routing_layers {level block top_layer} {
  set child [flow_settings $level]
  set ranges [routing_ranges $level $child]
  interp delete $child
  if {[llength $ranges] == 0} {
    miss settings "no routing layer setting found for $level"
    return
  }
  set limit [routing_level $block $top_layer]
  foreach range $ranges {
    lassign $range where value
    set highest [lindex [split [string trim $value] "- "] end]
    if {[catch {routing_level $block $highest} layer_level]} {
      miss settings "$where: cannot read layer range $value"
    } elseif {$layer_level > $limit} {
      miss settings "$where routes on $value, above $top_layer"
    }
  }
  figure "routing layer settings: [join [lmap range $ranges {lindex $range 1}] {, }]"
}

# PINS
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# Returns the side of the die that every shape of the pin touches, or "" when none
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set counts [dict create west 0 east 0 south 0 north 0]
  set boxes [pin_boxes $bterm]
  foreach box $boxes {
    if {[$box xMin] <= [$die xMin]} { dict incr counts west }
    if {[$box xMax] >= [$die xMax]} { dict incr counts east }
    if {[$box yMin] <= [$die yMin]} { dict incr counts south }
    if {[$box yMax] >= [$die yMax]} { dict incr counts north }
  }
  dict for {edge count} $counts {
    if {$count == [llength $boxes]} {
      return $edge
    }
  }
  return ""
}

proc check_pin_layers {block top_layer} {
  set limit [routing_level $block $top_layer]
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    foreach box [pin_boxes $bterm] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        miss pins "[$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}

proc check_pin_edges {block rules} {
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {edge patterns} $rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$wanted ne ""} {
        break
      }
    }
    if {$wanted eq ""} {
      miss pins "$name has no edge in the pin rules"
      continue
    }
    if {[llength [pin_boxes $bterm]] == 0} {
      miss pins "$name is not placed"
      continue
    }
    set edge [pin_edge $block $bterm]
    if {$edge ne $wanted} {
      miss pins "$name is on the [expr {$edge eq {} ? {die inside} : "$edge edge"}], not the $wanted edge"
      continue
    }
    dict incr counts $edge
  }
  figure "signal pins by edge: $counts"
}

# SCAN CHAINS
proc is_scan_flop {master} {
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL"}]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

# Buffers and inverters that the flow puts on a chain, such as hold repair
proc is_repeater {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL"
    && [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

# Scan inputs that the nets reach, directly or through repeaters: a scan flop's SI, a
# tile's scan_in bit or a scan_out port
proc scan_sinks {nets tile_name} {
  set sinks {}
  set seen [dict create]
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[$master getName] eq $tile_name && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend sinks [list tile $inst $index]
        }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend sinks [list flop $inst]
        }
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
  }
  return $sinks
}

# Follows chain i from scan_in[i]; returns {flops tile_flops tile_crossings end visited}, with
# end "" where the chain stops or forks
proc trace_chain {block chain tile_name tile_lengths} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set nets [list [$start getNet]]
  set flops 0
  set tile_flops 0
  set crossings 0
  set visited [dict create]
  set limit [expr {[llength [$block getInsts]] + 16}]
  for {set step 0} {$step < $limit} {incr step} {
    set sinks [scan_sinks $nets $tile_name]
    if {[llength $sinks] != 1} {
      set reason [expr {[llength $sinks] == 0 ? "stops" : "forks into [llength $sinks]"}]
      return [list $flops $tile_flops $crossings "" $visited $reason]
    }
    lassign [lindex $sinks 0] kind object index
    switch $kind {
      port {
        return [list $flops $tile_flops $crossings $object $visited ""]
      }
      flop {
        if {[dict exists $visited $object]} {
          return [list $flops $tile_flops $crossings "" $visited "loops at [$object getName]"]
        }
        dict set visited $object 1
        incr flops
        set nets {}
        foreach iterm [$object getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
      tile {
        if {$index >= [llength $tile_lengths]} {
          return [list $flops $tile_flops $crossings "" $visited "enters [$object getName] at scan_in\[$index\], which the tile lacks"]
        }
        incr tile_flops [lindex $tile_lengths $index]
        incr crossings
        set nets [list [[$object findITerm "scan_out\[$index\]"] getNet]]
      }
    }
  }
  return [list $flops $tile_flops $crossings "" $visited "runs past every instance"]
}

# Returns the chain lengths, or {} when the chains are not all stitched
proc check_scan_chains {block chain_count tile_name tile_lengths {item scan}} {
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    if {[string match $::spare_pattern [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {$spare_flops > 0} {
    figure "$spare_flops spare flops, which no chain may take"
  }
  if {$scan_flops == 0} {
    miss $item "chains not stitched in [$block getName]: no scan flops"
    return {}
  }

  set lengths {}
  set chained 0
  set stitched 0
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $block $chain $tile_name $tile_lengths] flops tile_flops crossings end visited reason
    incr chained [dict size $visited]
    if {$flops + $crossings > 0} {
      incr stitched
    }
    if {$end eq ""} {
      lappend broken "chain $chain $reason after $flops flops"
    } elseif {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at $end"
    } else {
      lappend lengths [expr {$flops + $tile_flops}]
      if {$crossings > 0} {
        figure "chain $chain: [expr {$flops + $tile_flops}] flops, $flops own and $crossings tile chains"
      }
    }
  }
  if {$stitched == 0} {
    miss $item "chains not stitched in [$block getName] ($scan_flops scan flops)"
    return {}
  }
  foreach text $broken {
    miss $item "$text in [$block getName]"
  }
  if {$chained > $scan_flops} {
    miss $item "[expr {$chained - $scan_flops}] spare flops are on a chain in [$block getName]"
  } elseif {$chained != $scan_flops} {
    miss $item "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain in [$block getName]"
  }
  if {[llength $broken] > 0} {
    return {}
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  figure [format "%s chains: %s flops, longest %.1f%% above shortest" [$block getName] [join $lengths " "] $spread]
  if {$spread > $::chain_spread_pct} {
    miss $item [format "chains of [$block getName] range from %d to %d flops, %.1f%% apart" $shortest $longest $spread]
  }
  return $lengths
}

# TILE
proc check_tile {placed_def} {
  set block [read_block $placed_def $::kit_lefs]

  # Utilization at the floorplan
  set floorplan_def [input_setting CHECK_FLOORPLAN_DEF [file join [file dirname $placed_def] 1_floorplan.def]]
  set floorplan [read_block $floorplan_def $::kit_lefs]
  set cell_area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[is_cell $master]} {
      set cell_area [expr {$cell_area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
    }
  }
  set core [$floorplan getCoreArea]
  set core_area [expr {[microns $floorplan [$core dx]] * [microns $floorplan [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  figure [format "utilization at the floorplan %.1f%% (%.1f um2 of cells in %.1f um2 of core)" \
    $utilization $cell_area $core_area]
  if {abs($utilization - $::utilization_pct) > $::utilization_tolerance_pct} {
    miss utilization [format "%.1f%% at the floorplan, not within %.1f of %.1f%%" \
      $utilization $::utilization_tolerance_pct $::utilization_pct]
  }

  # Pins
  check_pin_edges $block [list south *]
  check_pin_layers $block $::tile_top_layer
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {![is_supply $bterm]} {
      continue
    }
    incr supply_pins
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      miss supply "[$bterm getName] has no pin shape"
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $::tile_supply_layer} {
        miss supply "[$bterm getName] has a shape on [expr {$layer eq {NULL} ? {no layer} : [$layer getName]}], not $::tile_supply_layer"
        break
      }
    }
  }
  if {$supply_pins == 0} {
    miss supply "no supply pins"
  }
  figure "supply pins: $supply_pins, wanted on $::tile_supply_layer"

  check_routing_layers isp_tile $block $::tile_top_layer
  check_scan_chains $block $::tile_chains "" {}
}

# TOP
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc box_text {block box} {
  return [format "(%.1f %.1f) to (%.1f %.1f) um" [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc percentile {sorted share} {
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

proc check_top {placed_def} {
  set tile_lef [input_setting CHECK_TILE_LEF build/isp_tile/views/isp_tile.lef]
  set block [read_block $placed_def [concat $::kit_lefs [list $::platform_lef/fakeram_256x128.lef $tile_lef]]]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
      $::tile_master { lappend tiles $inst } \
      $::sram_master { lappend srams $inst }
  }
  set macros [concat $tiles $srams]

  # Tile rows
  set tile_count [llength $tiles]
  set rows [dict create north {} south {}]
  foreach tile $tiles {
    set box [$tile getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle_y ? "north" : "south"}]
    dict lappend rows $row $tile
    set wanted [expr {$row eq "north" ? $::north_orientation : $::south_orientation}]
    if {[$tile getOrient] ne $wanted} {
      miss tiles "[$tile getName] in the $row row is [$tile getOrient], not $wanted"
    }
  }
  if {$tile_count == 0 || $tile_count % 2 != 0} {
    miss tiles "$tile_count tiles, not an even number"
  }
  dict for {row members} $rows {
    if {[llength $members] != $tile_count / 2} {
      miss tiles "[llength $members] tiles in the $row row, not [expr {$tile_count / 2}]"
    }
    set members [lsort -command [list apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}] $members]
    set gaps {}
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
      set gap [microns $block [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      lappend gaps [format %.3f $gap]
      if {$gap > $::channel_max_um + 1e-6} {
        miss channels [format "%s to %s is %.3f um, above %.1f um" [$left getName] [$right getName] $gap $::channel_max_um]
      }
    }
    figure "$row row: [llength $members] tiles, channels $gaps um"
  }

  # Crossbar centre
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first $::crossbar_prefix [$inst getName]] == 0 && [is_cell [$inst getMaster]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set keep_outs {}
  if {[llength $xs] == 0} {
    miss crossbar "no cells named $::crossbar_prefix*"
  } else {
    set low [expr {(1.0 - $::crossbar_core_share) / 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set centre [odb::Rect]
    $centre init [percentile $xs $low] [percentile $ys $low] [percentile $xs [expr {1.0 - $low}]] [percentile $ys [expr {1.0 - $low}]]
    lappend keep_outs "crossbar cells' central [expr {round(100 * $::crossbar_core_share)}]%" $centre
    figure "crossbar centre [box_text $block $centre] from [llength $xs] cells"
  }
  foreach region [$block getRegions] {
    if {[string match *crossbar* [$region getName]]} {
      foreach boundary [$region getBoundaries] {
        set box [odb::Rect]
        $box init [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
        lappend keep_outs "region [$region getName]" $box
      }
    }
  }
  foreach {name box} $keep_outs {
    foreach macro $macros {
      if {[boxes_overlap [$macro getBBox] $box]} {
        miss crossbar "[$macro getName] overlaps the $name"
      }
    }
  }

  # SRAM pairs
  # A pair faces its pins into the channel between them: the west SRAM's pins on its east
  # side, the east SRAM's on its west side.
  set facing [dict create east {} west {}]
  foreach sram $srams {
    set box [$sram getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_low ""
    set pins_high ""
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_low [expr {$pins_low eq "" ? [$pin xMin] : min($pins_low, [$pin xMin])}]
      set pins_high [expr {$pins_high eq "" ? [$pin xMax] : max($pins_high, [$pin xMax])}]
    }
    if {$pins_high ne "" && $pins_high <= $middle_x} {
      dict lappend facing west $sram
    } elseif {$pins_low ne "" && $pins_low >= $middle_x} {
      dict lappend facing east $sram
    } else {
      miss srams "[$sram getName] ([$sram getOrient]) has no pin side facing east or west"
    }
  }
  set paired [dict create]
  set widths {}
  foreach west_sram [dict get $facing east] {
    set west_box [$west_sram getBBox]
    set partner ""
    foreach east_sram [dict get $facing west] {
      set east_box [$east_sram getBBox]
      if {[$east_box xMin] < [$west_box xMax] || [$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} {
        continue
      }
      if {$partner eq "" || [$east_box xMin] < [[$partner getBBox] xMin]} {
        set partner $east_sram
      }
    }
    if {$partner eq ""} {
      miss srams "[$west_sram getName] ([$west_sram getOrient]) faces east with no SRAM facing it"
      continue
    }
    if {[dict exists $paired $partner]} {
      miss srams "[$partner getName] faces both [$west_sram getName] and [[dict get $paired $partner] getName]"
      continue
    }
    dict set paired $partner $west_sram
    set partner_box [$partner getBBox]
    set channel [odb::Rect]
    $channel init [$west_box xMax] [expr {max([$west_box yMin], [$partner_box yMin])}] \
      [$partner_box xMin] [expr {min([$west_box yMax], [$partner_box yMax])}]
    foreach macro $macros {
      if {$macro ne $west_sram && $macro ne $partner && [boxes_overlap [$macro getBBox] $channel]} {
        miss srams "[$macro getName] stands in the channel of [$west_sram getName] and [$partner getName]"
      }
    }
    lappend widths [format %.2f [microns $block [$channel dx]]]
  }
  foreach sram [dict get $facing west] {
    if {![dict exists $paired $sram]} {
      miss srams "[$sram getName] ([$sram getOrient]) faces west with no SRAM facing it"
    }
  }
  figure "[llength $srams] SRAMs, [dict size $paired] facing pairs, register channels $widths um"
  if {[llength $srams] == 0} {
    miss srams "no $::sram_master instances"
  }

  # Pins and layers
  check_pin_edges $block [list west $::west_ports east $::east_ports]
  check_pin_layers $block $::top_top_layer
  check_routing_layers isp_top $block $::top_top_layer

  # Scan chains, with each tile chain weighed by its length in the tile
  set tile_def [input_setting CHECK_TILE_DEF build/isp_tile/pnr/3_place.def]
  if {[catch {read_block $tile_def $::kit_lefs} tile_block]} {
    miss scan "cannot weigh tile chains: $tile_block"
    set tile_lengths {}
  } else {
    set tile_lengths [check_scan_chains $tile_block $::tile_chains "" {} "scan (tile)"]
  }
  check_scan_chains $block $::top_chains $::tile_master $tile_lengths
}

# RUN
puts "floorplan check $level: $placed_def"
if {[catch {
  switch $level {
    isp_tile { check_tile $placed_def }
    isp_top { check_top $placed_def }
    default { error "no level $level" }
  }
} message]} {
  miss check "cannot finish: $message"
}
puts "floorplan check $level: $miss_count [expr {$miss_count == 1 ? {miss} : {misses}}]"
exit [expr {$miss_count > 0}]
