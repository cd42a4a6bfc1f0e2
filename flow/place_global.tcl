# ----------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $place_density -overflow $place_overflow

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage place
