# Paths between clk and reg_clk, and from the asynchronous inputs

set crossing_limit 7.0

proc crossing_objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind $pattern]
        if {![llength $matched]} {
            error "crossings.sdc: no $kind match $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# First stages of the synchronizers, for levels and for reset release
set sync_inputs [crossing_objects pins {*stage1_q*/D}]

# Holding registers of the register port, with no reset, read only while the handshake holds them still
set request_hold [crossing_objects cells {*hold_addr* *hold_wdata* *hold_write*}]
set response_hold [crossing_objects cells {*core_rdata*}]

set async_inputs [get_ports {rst_n reg_rst_n mbist_mode}]

# A synchronizer samples a foreign level, so only the spread of its input delay matters and hold is meaningless.
set_max_delay $crossing_limit -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held data is copied two synchronizer stages after it settles, so its delay only has to stay below one core period.
set_max_delay $crossing_limit -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]
set_max_delay $crossing_limit -ignore_clock_latency -from $response_hold -to [get_clocks reg_clk]
set_false_path -hold -from $response_hold -to [get_clocks reg_clk]

# Resets and the test request arrive with no clock, so their paths to the synchronizers and reset pins are bounded instead of timed.
set_max_delay $crossing_limit -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
