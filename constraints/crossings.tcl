# ----------------------------------------------------------------------------
# crossings.tcl  Register port crossings between reg_clk and clk
# ----------------------------------------------------------------------------

# A scan capture cycle pulses clk and reg_clk from one tester edge, and there
# these crossings are ordinary paths. The flow sets capture_hold_timed to keep
# their hold checks, so that it repairs them for mode shift, which leaves this
# file out.

# ----------------------------------------------------------------------------
# Register port to core
# ----------------------------------------------------------------------------
set request_toggle      [get_cells -hierarchical {*.req_toggle_q*}]
set request_first       [get_cells -hierarchical {*.u_req_sync.stage_q[0]*}]
set port_ready          [get_cells -hierarchical {*.port_ready_q*}]
set port_ready_first    [get_cells -hierarchical {*.u_port_ready_sync.stage_q[0]*}]
set held_command        [get_cells -hierarchical {*.hold_write_q* *.hold_addr_q* *.hold_wdata_q*}]
set command_copy        [get_cells -hierarchical {*.cmd_write_q* *.cmd_addr_q* *.cmd_wdata_q*}]

# Request toggle
# The toggle is asynchronous to clk, so it is bounded to one core period into its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $request_toggle -to $request_first
# Its hold is not checked in the functional modes because the synchronizer resolves it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $request_toggle -to $request_first
}

# Port ready flag
# The flag is asynchronous to clk, so it is bounded to one core period into its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $port_ready -to $port_ready_first
# Its hold is not checked in the functional modes because the synchronizer resolves it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $port_ready -to $port_ready_first
}

# Held command
# The command is held from before the toggle until the acknowledge, so it is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from $held_command -to $command_copy
# Its hold is not checked in the functional modes because it does not change while the core copies it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $held_command -to $command_copy
}

# ----------------------------------------------------------------------------
# Core to register port
# ----------------------------------------------------------------------------
set core_ready          [get_cells -hierarchical {*.core_ready_q*}]
set core_ready_first    [get_cells -hierarchical {*.u_core_ready_sync.stage_q[0]*}]
set done_toggle         [get_cells -hierarchical {*.done_toggle_q*}]
set done_first          [get_cells -hierarchical {*.u_done_sync.stage_q[0]*}]
set read_hold           [get_cells -hierarchical {*.read_hold_q*}]
set read_data           [get_cells -hierarchical {*.reg_rdata[*}]

# Core ready flag
# The flag is asynchronous to reg_clk, so it is bounded to one register period into its synchronizer.
set_max_delay -ignore_clock_latency $register_period -from $core_ready -to $core_ready_first
# Its hold is not checked in the functional modes because the synchronizer resolves it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $core_ready -to $core_ready_first
}

# Done toggle
# The toggle is asynchronous to reg_clk, so it is bounded to one register period into its synchronizer.
set_max_delay -ignore_clock_latency $register_period -from $done_toggle -to $done_first
# Its hold is not checked in the functional modes because the synchronizer resolves it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $done_toggle -to $done_first
}

# Read data
# The read data is held from before the done toggle until the next access, so it is bounded to one register period.
set_max_delay -ignore_clock_latency $register_period -from $read_hold -to $read_data
# Its hold is not checked in the functional modes because it does not change while the port loads it.
if {!$capture_hold_timed} {
  set_false_path -hold -from $read_hold -to $read_data
}
