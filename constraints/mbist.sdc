# sfb memory test mode, at core speed

create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# The march runs with scan and test mode off and mbist_mode held high for its whole length.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ports_at_speed.sdc]
