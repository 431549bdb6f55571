# ECO rounds on the routed database of revision 2.1 for the last timing, limit and router misses

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. rev2_0 flow decap.tcl]
set_thread_count $thread_count

read_corner_views
read_db $out_dir/route.odb
read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook r21_eco_start
start_inserted_table eco
set block [ord::get_db_block]
set eco_rounds 3

# What the routed layout still misses, on extracted wires
proc misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [dict create \
    setup [expr {$setup < $::setup_margin}] \
    hold [expr {$hold < $::hold_margin}] \
    limits [limit_violations] \
    router [router_violations $::out_dir/eco_drc.rpt] \
    setup_wns $setup hold_wns $hold]
}

# Place, size and connections of every cell, to find the nets that a round touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $states
}

read_extracted eco
set cells_before [lindex [design_areas] 0]
set round 0
set found [misses]
puts "ECO: before, $found"

while {$round < $eco_rounds} {
  if {![dict get $found setup] && ![dict get $found hold] && ![dict get $found limits] && ![dict get $found router]} {
    break
  }
  incr round

  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {[dict get $found limits]} {
    record_inserted eco_design {
      repair_design_all_nets
    }
  }
  if {[dict get $found setup]} {
    record_inserted eco_setup {
      repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    }
  }
  if {[dict get $found hold]} {
    record_inserted eco_hold {
      repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    }
  }
  detailed_placement
  check_placement -verbose

  # Wires go from every net whose pins were moved, resized or added, so that the router takes them anew.
  set touched {}
  set after [cell_states]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend touched {*}[lindex $state 3]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $state 3]
    }
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: round $round routes [llength $touched] nets again"
  global_route -end_incremental

  place_decap $decap_cells
  global_connect
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  filler_placement $filler_cells
  global_connect
  read_extracted eco
  set found [misses]
  puts "ECO: after round $round, $found"
}

close_inserted_table
check_placement
check_antennas -report_file $out_dir/eco_antennas.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_hold.rpt
write_figures eco [list rounds $round added_cells [expr {[lindex [design_areas] 0] - $cells_before}] \
  router_violations [dict get $found router] limit_violations [dict get $found limits] \
  antenna_violations [ant::antenna_violation_count]]
save_stage eco
