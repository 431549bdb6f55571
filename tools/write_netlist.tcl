# Verilog of a saved layout, for the equivalence check

read_db $::env(DATABASE)
write_verilog $::env(VERILOG)
