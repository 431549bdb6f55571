# Floorplan comparison of revision 3.0 at global route: the placed database of a candidate routed globally at the
# flow's kept adjustments, its congestion report, and every setup endpoint under a slack bound on the global routes'
# parasitics (clocks ideal, func at the slow corner), in the census's columns for rev3_0/compare_floorplans.py

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_db $out_dir/place.odb
read_sdc [required_env SDC]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
source_hook r30_trial_start

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $out_dir/trial_congestion.rpt -verbose
estimate_parasitics -global_routing

set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 1.5}]
set report [open $out_dir/trial_paths.tsv w]
puts $report [join {check mode corner slack start end start_clock end_clock launch_latency launch_step capture_latency crpr
  clk_skew data_delay cell_delay wire_delay depth max_fanout} \t]
set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach end $ends {
  set points [lmap point [$end points] {$point pin}]
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [$end target_clk]
  puts $report [join [list setup func slow [format %.4f [expr {[$end slack] * 1e9}]] [get_full_name [lindex $points 0]] \
    [get_full_name [$end endpoint]] \
    [expr {$launch_clock eq "NULL" || $launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "NULL" || $capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
    - 0 0 0 0 0 0 0 0 0] \t]
}
close $report
puts "Trial route: [llength $ends] setup endpoints under $bound ns"
report_worst_slack -max -digits 3
write_db $out_dir/trial_route.odb
