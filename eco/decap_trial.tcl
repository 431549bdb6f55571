# Decap trial: the end of the routing stage on the release's global routes, with decap cells first in the fill

set ::env(OUT_DIR) [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/trial_decap"}]
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db build/layout/route_global.odb
read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Physical cells by master, and the sites that each master covers
proc fill_census {} {
  set census [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    set sites [expr {round([microns [$master getWidth]] / $::site_width)}]
    dict incr census "[$master getName] cells"
    dict incr census "[$master getName] sites" $sites
  }
  return $census
}

# Antenna diodes
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement
global_connect

# Fill, decap first
# The fill command takes the widest master first, whatever the order of its list, so sg13g2_fill_8 would take
# every gap of eight sites ahead of sg13g2_decap_8 (seven). The list is therefore cut to the decap cells and the
# filler cells narrower than sg13g2_decap_4, as the platform's stock fill list is. TRIAL_FILL=list runs the decap
# cells ahead of the whole filler list instead.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_width [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]
foreach master $filler_cells {
  if {([info exists ::env(TRIAL_FILL)] && $::env(TRIAL_FILL) eq "list")
      || [[[ord::get_db] findMaster $master] getWidth] < $decap_width} {
    lappend fill_masters $master
  }
}
puts "Decap trial: fill list $fill_masters"
filler_placement $fill_masters
check_placement
global_connect

set census [fill_census]
set file [open $out_dir/decap_trial_fill.txt w]
foreach master [concat {sg13g2_decap_8 sg13g2_decap_4} $filler_cells] {
  foreach unit {cells sites} {
    set count [expr {[dict exists $census "$master $unit"] ? [dict get $census "$master $unit"] : 0}]
    set line [format "%-16s %-6s %d" $master $unit $count]
    puts $file $line
    puts "Decap trial: $line"
  }
}
close $file

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
puts "Decap trial: router violations [detailed_route_num_drvs]"
check_antennas -report_file $out_dir/route_antennas.rpt
puts "Decap trial: antenna violations [ant::antenna_violation_count]"

write_db $out_dir/decap_trial.odb
write_def $out_dir/decap_trial.def
