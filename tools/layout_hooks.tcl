# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options beyond OpenROAD's commands
# ----------------------------------------------------------------------------
# flow/load.tcl sources this file when LAYOUT_HOOKS names it. Each proc takes
# the place of a plain default there, so the flow also runs without it.

# The tree builder aims at this slew at the registers' clock pins, and keeps
# to the block's bound on skew where the settings give one.
proc clock_tree_options {} {
  set options [list -max_slew $::cts_max_slew]
  if {$::cts_max_skew ne {}} {
    lappend options -max_skew $::cts_max_skew
  }
  return $options
}

# Setup repair closes the endpoints that it can reach before the worst one.
proc setup_repair_options {} {
  set_opt_config -close_reachable 1
}
