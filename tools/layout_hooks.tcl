# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options beyond OpenROAD's commands
# ----------------------------------------------------------------------------
# flow/load.tcl sources this file when LAYOUT_HOOKS names it. Each proc takes
# the place of a plain default there, so the flow also runs without it.

# The tree builder aims at this slew at the registers' clock pins. A bound on
# skew (-max_skew) was tried at 0.15 and 0.25 ns and gave more skew on the
# routed tree, so none is given.
proc clock_tree_options {} {
  return [list -max_slew $::cts_max_slew]
}

# Setup repair closes the endpoints that it can reach before the worst one.
proc setup_repair_options {} {
  set_opt_config -close_reachable 1
}
