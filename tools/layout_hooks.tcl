# CLOCK TREE
# laypnr's builder takes a limit on skew; a flow without it builds the tree unbounded
proc clock_tree_tool_options {skew_ps} {
  return [list -max_skew $skew_ps]
}
