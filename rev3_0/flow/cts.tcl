# Clock trees of revision 3.0: those of revision 2.1, with a root buffer at the reg_clk pin and its registers aligned
# with those of the core's side of the register port

source [file join [file dirname [info script]] settings.tcl]
set revision_2_0_flow [file join [file dirname [info script]] .. .. rev2_0 flow]
set_thread_count $thread_count

read_corner_views
read_db $out_dir/place.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
source_hook r21_cts_start
start_inserted_table cts

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]

# SRAM clock pins off the register tree
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq [$clock_port getNet]} {
        lappend sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# Register trees
set tree_options [list -sink_clustering_size $cluster_size -max_skew $tree_skew -max_sink_slew $sink_slew]
if {[llength $tree_buffers]} {
  lappend tree_options -buf_list $tree_buffers
}
if {$tree_diameter > 0} {
  lappend tree_options -sink_clustering_max_diameter $tree_diameter
}
clock_tree_synthesis {*}$tree_options

# The reg_clk tree starts in one buffer at its pin on the west edge, as clk does, where the tree builder left the
# port to drive three buffers of the first level over the wire itself.
set reg_clk_port [$block findBTerm reg_clk]
set reg_clk_loads [lmap iterm [[$reg_clk_port getNet] getITerms] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
if {[llength $reg_clk_loads] > 1} {
  set reg_clk_box [[lindex [$reg_clk_port getBPins] 0] getBBox]
  set core_west [microns [[$block getCoreArea] xMin]]
  insert_buffer -buffer_cell $sram_root_buffer -load_pins $reg_clk_loads \
    -location [list [expr {$core_west + $site_width}] [microns [$reg_clk_box yMin]]] \
    -buffer_name reg_clk_root -net_name reg_clk_root
  puts "Clock tree: reg_clk root buffer for [llength $reg_clk_loads] first-level loads"
}

# SRAM branch from a buffer at the clock pin
set port_net [$clock_port getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set sram_net [odb::dbNet_create $block sram_clock]
foreach iterm $sram_clock_pins {
  $iterm connect $sram_net
}
set sram_root [odb::dbInst_create $block [$db findMaster $sram_root_buffer] sram_clock_root]
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation [dbu $port_x] [dbu [expr {$port_y + $row_height}]]
$sram_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $cluster_size -max_sink_slew $sink_slew
detailed_placement
estimate_parasitics -placement

# SRAM lead: the register tree starts later, a buffer at a time, until the lead holds at both corners.
# The fast lead governs, since it is about 0.4 of the slow one.
proc sram_lead {scene} {
  set sum 0.0
  foreach iterm $::sram_clock_pins {
    set sum [expr {$sum + [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $scene]}]
  }
  lassign [port_offset clk $scene] register_mean
  return [expr {$register_mean - $sum / [llength $::sram_clock_pins]}]
}

set lead_buffers 0
set lead [sram_lead func_slow]
set fast_lead [sram_lead func_fast]
puts [format "Clock tree: SRAM lead %.3f ns at the slow corner, %.3f ns at the fast corner" $lead $fast_lead]
while {($lead < $sram_lead - $sram_lead_tolerance || $fast_lead < $sram_fast_lead) && $lead_buffers < 6} {
  set delay [insert_buffer -buffer_cell $lead_buffer -load_pins $register_roots \
    -location [list $port_x [expr {$port_y + 2 * $row_height}]] \
    -buffer_name clk_lead -net_name clk_lead]
  set register_roots [list "[get_full_name $delay]/A"]
  incr lead_buffers
  detailed_placement
  estimate_parasitics -placement
  set lead [sram_lead func_slow]
  set fast_lead [sram_lead func_fast]
  puts [format "Clock tree: SRAM lead %.3f ns and %.3f ns after %d buffer(s)" $lead $fast_lead $lead_buffers]
}

# reg_clk aligned with clk at the register port
# A capture cycle in shift may pulse both clocks, so the port's crossing paths are timed for hold there, and the SRAM
# lead puts the clk registers about 1 ns behind those of reg_clk. The reg_clk tree starts later, a buffer at a time,
# until its port registers are within the tolerance of the core side's at the fast corner, where hold binds.
proc crossing_gap {scene} {
  set means {}
  foreach {clock unit} {clk u_regport_core reg_clk u_regport_reg} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
      if {[string match "${unit}?*" [get_full_name [get_cells -of_objects $pin]]]} {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no $clock registers in $unit"
    }
    lappend means [expr {$sum / $count}]
  }
  return [expr {[lindex $means 0] - [lindex $means 1]}]
}

set crossing_tolerance 0.05
set reg_clk_lead_buffers 0
set reg_clk_loads [lmap iterm [[$reg_clk_port getNet] getITerms] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
set reg_clk_box [[lindex [$reg_clk_port getBPins] 0] getBBox]
set core_west [microns [[$block getCoreArea] xMin]]
set gap [crossing_gap func_slow]
set fast_gap [crossing_gap func_fast]
puts [format "Clock tree: clk behind reg_clk at the register port by %.3f ns at the slow corner, %.3f ns at the fast corner" \
  $gap $fast_gap]
while {$fast_gap > $crossing_tolerance && $reg_clk_lead_buffers < 12} {
  set delay [insert_buffer -buffer_cell $lead_buffer -load_pins $reg_clk_loads \
    -location [list [expr {$core_west + $site_width}] [expr {[microns [$reg_clk_box yMin]] + 2 * $row_height}]] \
    -buffer_name reg_clk_lead -net_name reg_clk_lead]
  set reg_clk_loads [list "[get_full_name $delay]/A"]
  incr reg_clk_lead_buffers
  detailed_placement
  estimate_parasitics -placement
  set gap [crossing_gap func_slow]
  set fast_gap [crossing_gap func_fast]
  puts [format "Clock tree: clk behind reg_clk by %.3f ns and %.3f ns after %d buffer(s)" $gap $fast_gap $reg_clk_lead_buffers]
}

# Tree figures before repair
set tree_figures [list sram_lead_slow_ns $lead sram_lead_fast_ns $fast_lead lead_buffers $lead_buffers \
  crossing_gap_slow_ns $gap crossing_gap_fast_ns $fast_gap reg_clk_lead_buffers $reg_clk_lead_buffers]
foreach clock {clk reg_clk} {
  foreach corner $corners {
    lassign [port_offset $clock func_$corner] mean offset skew
    lappend tree_figures ${clock}_insertion_${corner}_ns $mean ${clock}_skew_${corner}_ns $skew ${clock}_port_offset_${corner}_ns $offset
  }
}
foreach {name value} $tree_figures {
  puts [format "Clock tree: %-28s %.3f" $name $value]
}

# Scan chains again, by clock leaf
if {$restitch_by_leaf} {
  source [file join $revision_2_0_flow scan_chains.tcl]
  stitch_by_leaf $out_dir/scan_chains.txt
} else {
  file copy -force $out_dir/scan_chains_place.txt $out_dir/scan_chains.txt
}

# The output ports' buffers keep their size through the repairs, which would take them back to the smallest. They
# are held only now, since the chains' restitching above reconnects their inputs.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $port_buffer} {
    set_dont_touch [[$driver getInst] getName]
  }
}

# Repair behind the trees, in every mode at both corners
read_modes 1
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
record_inserted cts_design {
  repair_design_all_nets
}
# Setup repair only where the margin is missed, since a repair that starts on met timing still upsizes cells
if {[sta::worst_slack -max] < $setup_margin} {
  record_inserted cts_setup {
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
  }
}
if {$recover_power > 0} {
  lassign [design_areas] cells area_before
  # Power recovery repairs the hold misses that its smaller cells cause, so what it inserts counts as hold cells.
  record_inserted cts_recovery_hold {
    repair_timing -recover_power $recover_power -setup_margin $recover_margin
  }
  lassign [design_areas] cells area_after
  puts [format "Clock tree: power recovery took the cell area from %.0f to %.0f um2" $area_before $area_after]
}
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set hold_cells [record_inserted cts_hold {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
}]
close_inserted_table
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/cts_hold.rpt
write_figures cts [concat $tree_figures [list repair_cells $setup_cells hold_cells $hold_cells]]

save_stage cts
