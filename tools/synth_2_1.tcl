# gatesyn script for revision 2.1 of sfb at the slow corner; settings come from tools.mk and rev2_1/rev2_1.mk.
# It is the revision 2.0 script with the layout's losses counted in the estimate (SYN_ESTIMATE_FIGURES).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYN_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, the macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYN_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYN_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Every flop is sg13g2_dfrbpq_1, so that the scan swap after the floorplan is one to one.
# Delay cells are left to hold repair in layout.
set_dont_use {
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# Registers as the RTL writes them, for the netlist-to-RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_n reg_rst_n}

set parameters {}
foreach setting $::env(SYN_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(SYN_TOP) {*}$parameters {*}$::env(SYN_RTL)
read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

# Instantiated clock gates stay, an always-enabled one too
set clock_gates [get_cells *u_cell]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Enables of registers become clock gates. Their test enable is tied here; the layout ties it to scan_en with the
# swap to scan flops, as for the instantiated gates.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYN_GATE_MIN_BITS) -max_bits $::env(SYN_GATE_MAX_BITS)

# What the layout loses on a path between registers beyond the default estimate: the 5% derates of sign-off on the
# data path, and the clock skew and derates on the clock branches, as a share of the tree's latency. The figures
# come from the re-timing census of revision 2.0 at 6.666 ns (rev2_1/rev2_1.mk).
set_layout_estimate -figures $::env(SYN_ESTIMATE_FIGURES)

# Area counts first beside the constraints: the block meets its clock with margin, and its area has a goal.
synthesize -effort $::env(SYN_EFFORT) -goal area -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist $::env(SYN_NETLIST)

# Cell count for the record, buffers and ties aside
set counts [dict create cells 0 buffers 0 ties 0 macros 0 flops 0 clock_gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/cell_count.txt w]
puts $report "logic_cells [format %d $logic]"
dict for {name value} $counts {
    puts $report "$name $value"
}
close $report
