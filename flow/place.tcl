# Placement of sfb: timing-driven global placement, scan chains by location, detailed placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_db $out_dir/grid.odb
read_sdc [required_env SDC]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source_hook place_start

source [file join [file dirname [info script]] link_registers.tcl]
# Routability-driven as well: the placer otherwise packs the front end and the register port against the R2 gaps,
# where the traffic between the bands crosses.
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# A buffer at every port that switches. buffer_ports leaves out the inputs under case analysis, so those get one by hand.
buffer_ports -inputs -outputs
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $loads {^sg13g2_buf_\d+$}]]} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
  }
}

# Buffers of the asynchronous inputs stay through the later repairs, which otherwise take out the one
# behind mbist_mode, since its path has a maximum delay and no clocked budget
foreach port {mbist_mode rst_n reg_rst_n} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

# Repair of slew, load and fanout, then legal places
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/place_grid_$net.rpt
}

# Timing at the slow corner, with the derates and uncertainty of the SDC
estimate_parasitics -placement

# Every endpoint constrained, every clock reaching its registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  error "check_setup reports problems in the placed design"
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/place_setup.rpt

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set figures [open $out_dir/place_figures.txt w]
foreach {name value} [list \
  cells [llength [$block getInsts]] \
  cells_added [expr {[llength [$block getInsts]] - $cells_before}] \
  cell_area_um2 $cell_area \
  utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  setup_wns_ns [sta::worst_slack -max] \
  setup_tns_ns [sta::total_negative_slack -max]] {
  puts $figures [format "%-16s %.3f" $name $value]
  puts [format "Place: %-16s %.3f" $name $value]
}
close $figures

save_stage place
