tests/cases/bist_entry/sfb_bist_entry_tb.sv
build/rev3_0/src/rtl/sfb_sync2.sv
build/rev3_0/src/rtl/sfb_clock_gate.sv
build/rev3_0/src/rtl/sfb_regport_core.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
