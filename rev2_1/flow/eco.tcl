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

# Antennas at the SRAM inputs. The router's check counts the wire into a macro pin short of sign-off's: on one
# BIST address net it read 144 where sign-off read 275 against the limit of 200, with the same routes. Every
# net into an SRAM input above this share of the limit by the router's count gets a diode beside the pin.
set macro_antenna_share 0.6

# Nets into SRAM inputs over the share of their cumulative-area limit, by the router's check
proc macro_antenna_nets {} {
  set report $::out_dir/eco_antenna_ratios.rpt
  check_antennas -verbose -report_file $report
  set file [open $report]
  set net ""
  set on_macro 0
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set on_macro 0
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> instance pin]} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $instance]]
      set on_macro [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
      set macro_pin "$instance/$pin"
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      set last_ratio $ratio
    } elseif {$on_macro && [regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      # The tie nets of the SRAMs' constant inputs stay as built: a tie cell's output is a diffusion of its own.
      set name [string map {\\ {}} $net]
      set db_net [[ord::get_db_block] findNet $name]
      if {$limit > 0 && $last_ratio > $::macro_antenna_share * $limit && $db_net ne "NULL" && ![$db_net isDoNotTouch]} {
        dict set found $name $macro_pin
      }
    }
  }
  close $file
  return $found
}

# A diode on each such net, dropped on the pin for detailed placement to move to the nearest free site
set macro_diodes 0
proc add_macro_diodes {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set count 0
  dict for {name macro_pin} $nets {
    set net [$block findNet $name]
    lassign [split $macro_pin /] instance pin
    set iterm [[$block findInst [string map {\\ {}} $instance]] findITerm $pin]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master "macro_diode_[incr ::macro_diodes]"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  return $count
}

# What the routed layout still misses, on extracted wires
proc misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [dict create \
    setup [expr {$setup < $::setup_margin}] \
    hold [expr {$hold < $::hold_margin}] \
    limits [limit_violations] \
    router [router_violations $::out_dir/eco_drc.rpt] \
    macro_antennas [dict size [macro_antenna_nets]] \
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
  if {![dict get $found setup] && ![dict get $found hold] && ![dict get $found limits] && ![dict get $found router] \
      && ![dict get $found macro_antennas]} {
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
  if {[dict get $found macro_antennas]} {
    record_inserted eco_antenna {
      add_macro_diodes [macro_antenna_nets]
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
