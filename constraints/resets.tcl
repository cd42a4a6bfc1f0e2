# ----------------------------------------------------------------------------
# resets.tcl  Asynchronous reset entry in the functional modes
# ----------------------------------------------------------------------------

set reset_stages [get_cells -hierarchical {*reset*.stage_q[*}]

# Core reset
# rst_n is asynchronous to clk and reaches only its synchronizer here, so it is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to $reset_stages
# Removal is not checked because the two stages resolve the release.
set_false_path -hold -from [get_ports rst_n] -to $reset_stages

# Register port reset
# reg_rst_n is asynchronous to reg_clk and reaches only its synchronizer here, so it is bounded to one register period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n] -to $reset_stages
# Removal is not checked because the two stages resolve the release.
set_false_path -hold -from [get_ports reg_rst_n] -to $reset_stages
