# Routing of sfb: global route with repair, antenna diodes, filler cells, detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db $out_dir/cts.odb
read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook route_start
set block [ord::get_db_block]

# Global route
# Metal2 and Metal3 are kept emptier than the rest, because the cells' pins and the SRAM pin rows crowd them.
# The router ends its passes once no edge is short of real tracks, so it routes against a margin under the
# kept capacity, and the overflow is counted at the kept adjustments after the repairs.
set route_margin 0.02
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$adjustment + $route_margin}]
}
# Routed without timing, so that every net may go round the gaps of the spine; the nets through them have
# nanoseconds of slack, and the repairs below time the routes.
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion.rpt -verbose
set first_overflow [route_overflow $out_dir/route_congestion.rpt]

# Repair on global routes; the nets that it changes are routed again
estimate_parasitics -global_routing
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
set hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $hold_before}]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Overflow at the kept adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/route_global_setup.rpt
write_figures route_global [list overflow_first $first_overflow overflow [route_overflow $out_dir/route_congestion_repaired.rpt] \
  repair_cells [expr {[llength [$block getInsts]] - $cells_before}] hold_cells $hold_cells]
write_db $out_dir/route_global.odb

# Antenna diodes
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement
global_connect

# Filler cells only: decap cells break M1.b beside the rails.
filler_placement $filler_cells
check_placement
global_connect

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out_dir/route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
source_hook route_end

# Timing on extracted wires
read_extracted route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/route_hold.rpt
write_figures route [list router_violations $violations antenna_violations $antenna_nets]
save_stage route
