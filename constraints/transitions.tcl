# ----------------------------------------------------------------------------
# transitions.tcl  Data transition limit by corner
# ----------------------------------------------------------------------------

# Limits in ns. Sign-off reads each corner in a session of its own and names
# it in SIGNOFF_CORNER. The flow times the slow and fast corners together and
# takes the slow limit, which binds, since every edge is faster at fast.
set data_transition_limits {slow_1p08V_125C 0.80 typ_1p20V_25C 0.62 fast_1p32V_m40C 0.50}
set transition_corner slow_1p08V_125C
if {[info exists ::env(SIGNOFF_CORNER)] && [dict exists $data_transition_limits $::env(SIGNOFF_CORNER)]} {
  set transition_corner $::env(SIGNOFF_CORNER)
}
set_max_transition [dict get $data_transition_limits $transition_corner] [current_design]
