# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Clocks
set core_period     40.0
set register_period 40.0
source constraints/clocks.tcl
source constraints/transitions.tcl

# Test controls
# test_mode is high throughout scan test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Port budgets
set symbol_budget      10.0
set coefficient_budget 10.0
set register_budget    10.0
set test_share         0.25
source constraints/ports.tcl

# Scan enable
# scan_en stays free, so that shift, the slow capture between shifts and the
# enable's own tree to every SE and TE pin are timed at the test clock.
set scan_enable [get_ports scan_en]
# Each domain times the enable against its own clock, so the copy that counts from clk is only bounded into reg_clk.
set_max_delay -ignore_clock_latency $register_period -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
# Hold of that copy is checked against reg_clk's own copy instead.
set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
# Likewise the copy that counts from reg_clk is only bounded into clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]
# Hold of that copy is checked against clk's own copy instead.
set_false_path -hold -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]

# Register port
# Both clocks run from one tester waveform here, and a capture cycle pulses
# them together, so the register port's paths between them are timed as
# ordinary paths and take none of the functional modes' crossing exceptions.
