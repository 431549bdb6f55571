# Handaxe-SFB: the specification's limits for the block at its 150 MHz speed grade in the tall outline (revision 3.0)
kind = "block"
kit = "ihp-sg13g2"

# planned size, about 31,000 cells
cells = 31000

[limits]
# 2% of the supply at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# held register-port data settles within one core period
max_delay_ns = 6.4

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# subband input link: the switch's flops sit across the die, so the delays stay in ns at the faster clock
[[timing.port]]
name = "sb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.73]
output_ns = [0.0, 4.73]

# output link to the converter interface
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.27]

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# test ports and anything else timed in func and mbist
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift from the tester at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput: output samples per 32 cycles in the peak workload's steady state
[[goal]]
figure = "bench_output_rate"
min = 8.0

# last subband of a beam's block accepted to its first output sample, no other beam pending
[[goal]]
figure = "bench_max_latency_cycles"
max = 160

# outline: a 1:1.6 die, long side north-south, at 53% starting utilization: 1123.20 x 1799.28 um or 1140.48 x 1818.18 um on the site and strap grids
[[goal]]
figure = "die_area_um2"
max = 2075000

[power]
workload = "test=peak"
