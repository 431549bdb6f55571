# Port budgets of the func and mbist modes, against the mean clock arrival

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Subband input link
set link_inputs [get_ports {sb_valid sb_data[*] sb_beam[*] sb_subband[*] sb_frame_start}]
set_input_delay {*}$clk_outside -max 4.73 $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs
set_output_delay {*}$clk_outside -max 4.73 [get_ports sb_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports sb_ready]

# Output link
set output_link [get_ports {out_valid out_data[*] out_beam[*]}]
set_output_delay {*}$clk_outside -max 3.27 $output_link
set_output_delay {*}$clk_outside -min 0.0 $output_link

# Register port
set_input_delay {*}$reg_outside -max 16.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports on clk, half its period
set clk_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_half $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max $clk_half $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs

# Scan chain 7 on reg_clk, half its period
set reg_half [expr {0.5 * [get_property [get_clocks reg_clk] period]}]
set_input_delay {*}$reg_outside -max $reg_half [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_half [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
