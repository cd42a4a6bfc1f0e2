# ----------------------------------------------------------------------------
# clocks.tcl  Core and register clocks with their margins
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
