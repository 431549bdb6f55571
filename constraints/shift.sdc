# sfb scan shift, both clocks from the tester at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# test_mode is static for the whole test, so it is held high: the reset synchronizers are bypassed and the SRAMs
# are kept off. scan_en stays a timed input, so the shift cycles (scan_en high) and the capture cycle (scan_en low)
# are both timed at 25 MHz, and its tree to every SE and SCE pin meets the shift budget.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossings.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set shift_budget 10.0

# Ports on clk
set clk_inputs [get_ports {sb_valid sb_data[*] sb_beam[*] sb_subband[*] sb_frame_start test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {sb_ready out_valid out_data[*] out_beam[*] mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $shift_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $shift_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports on reg_clk, with scan chain 7
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_outside -max $shift_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $shift_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
