diff -ruN a/constraints/crossings.sdc b/constraints/crossings.sdc
--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -26,6 +26,12 @@
 # A synchronizer samples a foreign level, so only the spread of its input delay matters and hold is meaningless.
 set_max_delay $crossing_limit -ignore_clock_latency -to $sync_inputs
 set_false_path -hold -to $sync_inputs
+# The interrupt level leaves its register one clk cycle before the acknowledge of the access that changed it, and
+# reg_irq must have followed by the reg_clk edge where reg_ack rises. Both levels cross through two-flop
+# synchronizers on the same reg_clk edges, so the order holds while the interrupt's wire is longer than the
+# acknowledge's by less than one clk period: a bound of half the crossing limit keeps it so for any acknowledge delay.
+set irq_crossing [crossing_objects pins {*u_irq_sync*stage1_q*/D}]
+set_max_delay [expr {0.5 * $crossing_limit}] -ignore_clock_latency -from [crossing_objects cells {*irq_level*}] -to $irq_crossing
 
 # Held data is copied two synchronizer stages after it settles, so its delay only has to stay below one core period.
 set_max_delay $crossing_limit -ignore_clock_latency -from $request_hold -to [get_clocks clk]
diff -ruN a/constraints/ports_at_speed.sdc b/constraints/ports_at_speed.sdc
--- a/constraints/ports_at_speed.sdc
+++ b/constraints/ports_at_speed.sdc
@@ -3,6 +3,7 @@
 source /opt/signoff/sdc.tcl
 set clk_outside [at_mean_arrival clk]
 set reg_outside [at_mean_arrival reg_clk]
+set reg_half [expr {0.5 * [get_property [get_clocks reg_clk] period]}]
 
 # Subband input link
 set link_inputs [get_ports {sb_valid sb_data[*] sb_beam[*] sb_subband[*] sb_frame_start}]
@@ -22,6 +23,10 @@
 set_output_delay {*}$reg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
 set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
 
+# Interrupt level on reg_clk, half its period (the general port budget)
+set_output_delay {*}$reg_outside -max $reg_half [get_ports reg_irq]
+set_output_delay {*}$reg_outside -min 0.0 [get_ports reg_irq]
+
 # Test ports on clk, half its period
 set clk_half [expr {0.5 * [get_property [get_clocks clk] period]}]
 set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
@@ -32,7 +37,6 @@
 set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
 
 # Scan chain 7 on reg_clk, half its period
-set reg_half [expr {0.5 * [get_property [get_clocks reg_clk] period]}]
 set_input_delay {*}$reg_outside -max $reg_half [get_ports {scan_in[7]}]
 set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
 set_output_delay {*}$reg_outside -max $reg_half [get_ports {scan_out[7]}]
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -26,7 +26,7 @@
 
 # Ports on reg_clk, with scan chain 7
 set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
-set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
+set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[7]}]
 set_input_delay {*}$reg_outside -max $shift_budget $reg_inputs
 set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
 set_output_delay {*}$reg_outside -max $shift_budget $reg_outputs
