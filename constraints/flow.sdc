# ----------------------------------------------------------------------------
# flow.sdc  Implementation constraints with scan left live
# ----------------------------------------------------------------------------

# Clocks
set core_period     8.138
set register_period 20.0
source constraints/clocks.tcl
source constraints/transitions.tcl

# Port budgets
set symbol_budget      3.0
set coefficient_budget 4.1
set register_budget    9.0
set test_share         0.25
source constraints/ports.tcl

# Test controls
set test_controls [get_ports {test_mode scan_en}]
# Each domain times the static test controls against its own clock, so the copy that counts from clk is only bounded into reg_clk.
set_max_delay -ignore_clock_latency $register_period -from [get_clocks clk] -through $test_controls -to [get_clocks reg_clk]
# Hold of that copy is checked against reg_clk's own copy instead.
set_false_path -hold -from [get_clocks clk] -through $test_controls -to [get_clocks reg_clk]
# Likewise the copy that counts from reg_clk is only bounded into clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -through $test_controls -to [get_clocks clk]
# Hold of that copy is checked against clk's own copy instead.
set_false_path -hold -from [get_clocks reg_clk] -through $test_controls -to [get_clocks clk]

# Crossings
# The register port's crossings keep their hold checks for scan capture.
set capture_hold_timed 1
source constraints/crossings.tcl
