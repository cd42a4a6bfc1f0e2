# ----------------------------------------------------------------------------
# ports.tcl  Drivers, loads and port budgets by interface
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reference arrivals
source /opt/signoff/sdc.tcl
set core_arrival     [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# Symbol stream
set symbol_inputs [get_ports {sym_valid sym_data[*] sym_tag[*] sym_first sym_last sym_chan[*]}]
set_input_delay  {*}$core_arrival -max $symbol_budget $symbol_inputs
set_input_delay  {*}$core_arrival -min 0.0            $symbol_inputs
set_output_delay {*}$core_arrival -max $symbol_budget [get_ports sym_ready]
set_output_delay {*}$core_arrival -min 0.0            [get_ports sym_ready]

# Coefficient stream
set coefficient_outputs [get_ports {coef_valid coef_data[*] coef_tag[*] coef_last}]
set_input_delay  {*}$core_arrival -max $coefficient_budget [get_ports coef_ready]
set_input_delay  {*}$core_arrival -min 0.0                 [get_ports coef_ready]
set_output_delay {*}$core_arrival -max $coefficient_budget $coefficient_outputs
set_output_delay {*}$core_arrival -min 0.0                 $coefficient_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_arrival -max $register_budget $register_inputs
set_input_delay  {*}$register_arrival -min 0.0              $register_inputs
set_output_delay {*}$register_arrival -max $register_budget $register_outputs
set_output_delay {*}$register_arrival -min 0.0              $register_outputs

# Scan chains
set core_chain_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_test_budget       [expr {$test_share * $core_period}]
set register_test_budget   [expr {$test_share * $register_period}]
set_input_delay  {*}$core_arrival     -max $core_test_budget     $core_chain_inputs
set_input_delay  {*}$core_arrival     -min 0.0                   $core_chain_inputs
set_output_delay {*}$core_arrival     -max $core_test_budget     $core_chain_outputs
set_output_delay {*}$core_arrival     -min 0.0                   $core_chain_outputs
set_input_delay  {*}$register_arrival -max $register_test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$register_arrival -min 0.0                   [get_ports {scan_in[7]}]
set_output_delay {*}$register_arrival -max $register_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$register_arrival -min 0.0                   [get_ports {scan_out[7]}]

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_arrival     -max $core_test_budget                $test_controls
set_input_delay  {*}$core_arrival     -min 0.0                              $test_controls
set_input_delay  {*}$register_arrival -max $register_test_budget -add_delay $test_controls
set_input_delay  {*}$register_arrival -min 0.0                   -add_delay $test_controls

# Resets
# rst_n has no budget of its own and takes the test controls' share, while reg_rst_n counts as a register port pin.
set_input_delay  {*}$core_arrival     -max $core_test_budget [get_ports rst_n]
set_input_delay  {*}$core_arrival     -min 0.0               [get_ports rst_n]
set_input_delay  {*}$register_arrival -max $register_budget  [get_ports reg_rst_n]
set_input_delay  {*}$register_arrival -min 0.0               [get_ports reg_rst_n]
