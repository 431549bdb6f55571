# Routing of revision 3.0: that of revision 2.1, which also takes a first global route without overflow

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. rev2_0 flow decap.tcl]
set_thread_count $thread_count

read_corner_views
read_db $out_dir/cts.odb
read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook r21_route_start
start_inserted_table route
set block [ord::get_db_block]

# Tracks over the kept adjustments, counted on the routes in memory. The router stores congestion markers only for
# a route that leaves overflow, and a route that leaves none keeps the markers of the one before, so the
# old markers go first. A route that stores no marker leaves no gcell edge over the adjusted capacity; the report
# then says so in a line of its own. A stored marker must come with the report that lists it.
proc kept_overflow {report} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL" || [$category getMarkerCount] == 0} {
    set file [open $report w]
    puts $file "no gcell edge over the adjusted capacity: the route stored no congestion marker"
    close $file
    return 0
  }
  if {![file exists $report]} {
    error "the router stored [$category getMarkerCount] congestion markers and wrote no report $report"
  }
  set file [open $report]
  set listed [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$listed != [$category getMarkerCount]} {
    error "$report lists $listed congestion markers, the route stored [$category getMarkerCount]"
  }
  return [route_overflow $report]
}

# Cells in the two gcells of each overflowing edge of a congestion report, moved one gcell out of the column
# (vertical congestion, along their row segment) or row (horizontal) toward the nearer side that has room, for the
# legalizer to settle; returns their names
proc move_out_of_overflow {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {match kind x0 y0 x1 y1} [regexp -all -inline \
      {violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    if {$kind eq "Vertical"} {
      lappend boxes [list $kind [dbu $x0] [dbu $y0] [dbu $x1] [dbu [expr {2 * $y1 - $y0}]]]
    } else {
      lappend boxes [list $kind [dbu $x0] [dbu $y0] [dbu [expr {2 * $x1 - $x0}]] [dbu $y1]]
    }
  }
  if {![llength $boxes]} {
    error "no overflowing edge could be read from $report"
  }
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach edge $boxes {
      lassign $edge kind x0 y0 x1 y1
      if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
        continue
      }
      lassign [$inst getLocation] x y
      set width [$master getWidth]
      set height [$master getHeight]
      if {$kind eq "Vertical"} {
        # along the cell's row segment, to the nearer side that the segment reaches
        set step [expr {$x1 - $x0}]
        set sides [expr {$cx - $x0 < $x1 - $cx ? [list -$step $step] : [list $step -$step]}]
        set target {}
        foreach row [$block getRows] {
          set rbox [$row getBBox]
          if {[$rbox yMin] != $y || $x < [$rbox xMin] || $x + $width > [$rbox xMax]} {
            continue
          }
          foreach shift $sides {
            if {$x + $shift >= [$rbox xMin] && $x + $shift + $width <= [$rbox xMax]} {
              set target [list [expr {$x + $shift}] $y]
              break
            }
          }
          break
        }
      } else {
        # to a row one gcell away on the nearer side that the core reaches
        set step [expr {$y1 - $y0}]
        set core [$block getCoreArea]
        set target {}
        foreach shift [expr {$cy - $y0 < $y1 - $cy ? [list -$step $step] : [list $step -$step]}] {
          if {$y + $shift >= [$core yMin] && $y + $shift + $height <= [$core yMax]} {
            set target [list $x [expr {$y + $shift}]]
            break
          }
        }
      }
      if {[llength $target]} {
        $inst setLocation {*}$target
        lappend moved [$inst getName]
      }
      break
    }
  }
  return $moved
}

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
file delete $out_dir/route_congestion.rpt
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion.rpt -verbose
# The router writes no report for a route without overflow; it then stores no congestion marker either.
set category [$block findMarkerCategory "Global route"]
if {[file exists $out_dir/route_congestion.rpt]} {
  set first_overflow [route_overflow $out_dir/route_congestion.rpt]
} elseif {$category eq "NULL" || [$category getMarkerCount] == 0} {
  set first_overflow 0
} else {
  error "the first global route stored [$category getMarkerCount] congestion markers and wrote no report"
}

# Repair on global routes; the nets that it changes are routed again
estimate_parasitics -global_routing
global_route -start_incremental
set cells_before [llength [$block getInsts]]
record_inserted route_design {
  repair_design_all_nets
}
# Setup repair only where the margin is missed, since a repair that starts on met timing still upsizes cells
if {[sta::worst_slack -max] < $setup_margin} {
  record_inserted route_setup {
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
  }
}
if {$recover_power > 0} {
  # Power recovery repairs the hold misses that its smaller cells cause, so what it inserts counts as hold cells.
  record_inserted route_recovery_hold {
    repair_timing -recover_power $recover_power -setup_margin $recover_margin
  }
}
set hold_cells [record_inserted route_hold {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
}]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Overflow at the kept adjustments
set repaired_overflow [kept_overflow $out_dir/route_congestion_repaired.rpt]

# Congestion ECO. Where an edge still holds more wires than the kept capacity, the cells that stand in its two
# gcells move one gcell out of them, toward the nearer side that their rows reach, and their nets are routed again
# at the kept adjustments, where no other edge is over.
# Cells that drive a clock net stay. Up to three rounds; the last count stands, whatever it is.
set overflow $repaired_overflow
set eco_cells 0
set report $out_dir/route_congestion_repaired.rpt
for {set round 1} {$overflow > 0 && $round <= 3} {incr round} {
  global_route -start_incremental
  set moved [move_out_of_overflow $report]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  incr eco_cells [llength $moved]
  puts "Route: congestion ECO round $round moved [llength $moved] cells: [join $moved { }]"
  set report $out_dir/route_congestion_eco$round.rpt
  set overflow [kept_overflow $report]
  puts "Route: congestion ECO round $round leaves $overflow tracks over the kept adjustments"
}
if {$report ne "$out_dir/route_congestion_final.rpt"} {
  file copy -force $report $out_dir/route_congestion_final.rpt
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/route_global_setup.rpt
write_figures route_global [list overflow_first $first_overflow overflow_repaired $repaired_overflow eco_cells $eco_cells \
  overflow $overflow repair_cells [expr {[llength [$block getInsts]] - $cells_before}] hold_cells $hold_cells]
write_db $out_dir/route_global.odb

# Antenna diodes
record_inserted route_antenna {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
}
close_inserted_table
check_placement
global_connect

# The hard blockages where no spare cluster reaches have served: decap and fill take their sites too. The soft ones
# of the channels stay, as the floorplan has them.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Decap in every gap that takes one before detailed routing (runs/12_decap_trial.rst), fill after it
place_decap $decap_cells
check_placement
global_connect

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out_dir/route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
filler_placement $filler_cells
check_placement
global_connect
source_hook r21_route_end

# Timing on extracted wires
read_extracted route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/route_hold.rpt
write_figures route [list router_violations $violations antenna_violations $antenna_nets]
save_stage route
