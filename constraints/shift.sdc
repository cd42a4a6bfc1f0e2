# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Clocks
set core_period     40.0
set register_period 40.0
source constraints/clocks.tcl

# Test controls
# test_mode is high throughout scan test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
set symbol_budget      10.0
set coefficient_budget 10.0
set register_budget    10.0
set test_share         0.25
source constraints/ports.tcl

# Crossings
source constraints/crossings.tcl
