# CLOCK TREE
# laypnr's builder takes a limit on skew; a flow without it builds the tree unbounded
proc clock_tree_tool_options {skew_ps} {
  return [list -max_skew $skew_ps]
}

# TIMER
# Flat timing calculates delays as sign-off's timer does, one input at a time.
# laypnr's default times the inputs of a gate that it takes to carry one signal as
# switching together, and which gates those are differs between identical tile
# copies.
proc timer_tool_setup {} {
  set_joint_inputs 0
}

# REPAIR
# laypnr's repair prices a percent of the period in percent of area, and by default
# stops a near miss where the core still has room; -close_reachable goes on to the
# ends within reach
proc repair_tool_setup {area_per_period_pct} {
  if {$area_per_period_pct ne ""} {
    set_opt_config -area_per_period $area_per_period_pct -close_reachable 1
  }
}
