# ------------------------------------------------------------------------------
# ports.sdc    port drivers, loads and design rules
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set symbol_inputs  [get_ports {sym_valid sym_data[*] sym_sof sym_type}]
set symbol_outputs [get_ports sym_ready]
set status_inputs  [get_ports sts_ready]
set status_outputs [get_ports {sts_valid sts_data[*]}]
set dac_outputs    [get_ports {dac_i[*] dac_q[*]}]
set feedback_inputs [get_ports {fb_i[*] fb_q[*] fb_ovr}]
set reset_inputs   [get_ports {core_rst_n conv_rst_n}]
set scan_controls  [get_ports {scan_en scan_mode}]

# Chains 0 to 6 shift on core_clk and chain 7 on conv_clk
set core_scan_inputs  {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set conv_scan_inputs  [get_ports {scan_in[7]}]
set conv_scan_outputs [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk conv_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $symbol_inputs $status_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $feedback_inputs $reset_inputs $scan_controls $core_scan_inputs $conv_scan_inputs]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

set_load 0.020 [concat $symbol_outputs $status_outputs]
set_load 0.060 [concat $dac_outputs $core_scan_outputs $conv_scan_outputs]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set_max_fanout 8 [current_design]
