# Final views of sfb: DEF for sign-off and the GDS merge, gate netlist, parasitics and figures

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db $out_dir/eco.odb
read_modes 1
source $platform_dir/setRC.tcl
source_hook final_start
set block [ord::get_db_block]

# Checks of the finished layout
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/final_grid_$net.rpt
}
check_antennas -report_file $out_dir/final_antennas.rpt
set violations [router_violations $out_dir/final_drc.rpt]

# Timing on extracted wires, in every mode at both corners
read_extracted final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_limits.rpt
report_clock_skew > $out_dir/final_clock_skew.rpt

set wire_length 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}
write_figures final [list router_violations $violations wire_length_um [microns $wire_length] \
  antenna_violations [ant::antenna_violation_count] \
  limit_violations [limit_violations]]

# Views
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $filler_cells $diode_cell] $out_dir/sfb_final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out_dir/sfb_final_pg.v
write_sdc $out_dir/sfb_final.sdc
