# ----------------------------------------------------------------------------
# bist.sdc  Memory BIST mode constraints
# ----------------------------------------------------------------------------

# Clocks
set core_period     8.138
set register_period 20.0
source constraints/clocks.tcl
source constraints/transitions.tcl

# Test controls
# test_mode is low while the memory BIST runs, so every reset is released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low while the memory BIST runs, so flops capture and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is a register started from the register port and no macro arc depends on it,
# so it stays free and this mode times the same paths as func.

# Port budgets
set symbol_budget      3.0
set coefficient_budget 4.1
set register_budget    9.0
set test_share         0.25
source constraints/ports.tcl

# Resets and crossings
source constraints/resets.tcl
set capture_hold_timed 0
source constraints/crossings.tcl
