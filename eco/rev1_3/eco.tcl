# Revision 1.3 on the routed database of revision 1.2: the input-drop interrupt in metal alone, through spare cells

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir stages.tcl]
source [file join [file dirname [info script]] .. common.tcl]
set_thread_count $thread_count

read_corner_views
read_db [required_env REVISION_DB]
set block [ord::get_db_block]
set mapping_file [required_env MAPPING]
set revision_chains [required_env REVISION_CHAINS]
set plan_only [expr {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY) eq "1"}]

# Snapshot of revision 1.2
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set before_cells [cell_states]
set before_pins [net_pins]
set before_loads [dict create]
foreach net [$block getNets] {
  dict set before_loads [$net getName] [load_count $net]
}
if {!$plan_only} {
  global_route -start_incremental
}

proc split_pin {text} {
  set slash [string last / $text]
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc pin_net {text} {
  lassign [split_pin $text] inst pin
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$text is on no net"
  }
  return [$iterm getNet]
}

# Mapping: every source net is resolved on revision 1.2 before the first edit.
set lines {}
set file [open $mapping_file]
while {[gets $file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend lines [regexp -all -inline {\S+} $line]
  }
}
close $file
set sources [dict create]
set used {}
foreach fields $lines {
  switch [lindex $fields 0] {
    use {
      find_inst [lindex $fields 1]
      lappend used [lindex $fields 1] [lindex $fields 2]
    }
    pin {
      if {[lindex $fields 2] eq "net"} {
        dict set sources [lindex $fields 3] [pin_net [lindex $fields 3]]
      } elseif {[lindex $fields 2] ne "new"} {
        error "$mapping_file: cannot read '$fields'"
      }
    }
    drive - move {}
    default {
      error "$mapping_file: cannot read '$fields'"
    }
  }
}

# Plan: slack through each driver that the change taps or breaks, on the routed wires of revision 1.2 and on
# placement estimates, before any edit
set watched {}
foreach fields $lines {
  if {[lindex $fields 0] eq "pin" && [lindex $fields 2] eq "net"} {
    lappend watched [dict get $sources [lindex $fields 3]]
  } elseif {[lindex $fields 0] eq "move"} {
    lappend watched [pin_net [lindex $fields 1]]
  }
}
set watched [lsort -unique $watched]
proc driver_pin {net} {
  set driver [driver_of $net]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
proc through_slack {pin delay scene} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -scene $scene] 0]
  if {$path eq ""} {
    return "-"
  }
  return [format %.3f [get_property $path slack]]
}
set level_pin "u_regport_core.irq_level\$_DFF_PP0_/D"
set baseline [dict create]
if {$plan_only} {
  read_modes 1
  source $platform_dir/setRC.tcl
  read_spef [required_env REVISION_SPEF]
  foreach net $watched {
    dict set baseline [$net getName] routed [through_slack [driver_pin $net] max func_slow]
  }
  dict set baseline level routed [through_slack $level_pin max func_slow]
  estimate_parasitics -placement
  foreach net $watched {
    dict set baseline [$net getName] estimate [through_slack [driver_pin $net] max func_slow]
  }
  dict set baseline level estimate [through_slack $level_pin max func_slow]
}

# Spare inputs leave their tie nets, spare outputs drive nets of their own, and existing inputs move to them.
set spare_pins {}
foreach fields $lines {
  switch [lindex $fields 0] {
    pin {
      lassign [split_pin [lindex $fields 1]] inst pin
      if {[lindex $fields 2] eq "net"} {
        set net [dict get $sources [lindex $fields 3]]
      } else {
        set net [new_net [lindex $fields 3]]
      }
      connect [find_inst $inst] $pin $net
      lappend spare_pins [lindex $fields 1]
    }
    drive - move {
      lassign [split_pin [lindex $fields 1]] inst pin
      connect [find_inst $inst] $pin [new_net [lindex $fields 2]]
    }
  }
}

# Spare cells that the change uses, for the picture and the hand-off table
set used_cells [lsort -unique [lmap text $spare_pins {lindex [split_pin $text] 0}]]
set file [open $out_dir/spare_used.csv w]
puts $file "name,master,x_um,y_um,orient,cluster"
foreach name $used_cells {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $file [join [list $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] [join [lrange [split $name _] 0 1] _]] ,]
}
close $file

# Clock, reset and scan enable of each new flop from the nearest revision 1.2 net of its kind with room for one more
# load, counted again at each connection
set level_flop [find_inst "u_regport_core.irq_level\$_DFF_PP0_"]
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set roots [dict create]
foreach pin {CLK RESET_B SCE} {
  dict set roots $pin [tree_root [[$level_flop findITerm $pin] getNet]]
}
puts "ECO 1.3: the level register's clock, reset and scan enable come from [dict values $roots]"

proc nearest_net {pin point taken} {
  set best ""
  set best_distance 0
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set distance [distance [centre $inst] $point]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set name [$net getName]
    if {![dict exists $seen $name]} {
      dict set seen $name [expr {[tree_root $net] eq [dict get $::roots $pin] && [load_count $net] < $::max_fanout}]
    }
    if {[dict get $seen $name]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $pin net with room near [lmap v $point {microns $v}]"
  }
  return [list $best $best_distance]
}
set flop_nets {}
foreach {spare register} $used {
  set inst [find_inst $spare]
  foreach pin {CLK RESET_B SCE} {
    lassign [nearest_net $pin [centre $inst] {}] net distance
    connect $inst $pin $net
    lappend flop_nets [list $spare $pin [$net getName] [load_count $net] [microns $distance]]
    puts "ECO 1.3: $spare $pin on [$net getName], now [load_count $net] loads, nearest sink [microns $distance] um"
  }
}

# Scan chains: each new flop goes between two neighbouring flops of its own clk chain, two different chains
set chain_lines {}
set file [open $revision_chains]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend chain_lines [regexp -all -inline {\S+} $line]
}
close $file
set chains_taken {}
set insertions {}
set chain_order [dict create]
foreach line $chain_lines {
  dict set chain_order "[lindex $line 0],[lindex $line 1]" [lindex $line 3]
}
foreach {spare register} $used {
  set inst [find_inst $spare]
  set point [centre $inst]
  set best ""
  foreach line $chain_lines {
    lassign $line chain position clock name
    set key "$chain,[expr {$position + 1}]"
    if {$clock ne "clk" || $chain in $chains_taken || ![dict exists $chain_order $key]} {
      continue
    }
    set next [dict get $chain_order $key]
    set distance [expr {[distance [centre [find_inst $name]] $point] + [distance [centre [find_inst $next]] $point]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $position $name $next]
    }
  }
  if {$best eq ""} {
    error "no clk chain left for $spare"
  }
  lassign $best distance chain position before after
  set after_inst [find_inst $after]
  set scan_net [[$after_inst findITerm SCD] getNet]
  connect $inst SCD $scan_net
  connect $after_inst SCD [[$inst findITerm Q] getNet]
  lappend chains_taken $chain
  lappend insertions [list $spare $chain $position $before $after [microns $distance]]
  puts "ECO 1.3: $spare joins chain $chain between $before and $after ([microns $distance] um to both)"
}
set file [open $out_dir/scan_chains.txt w]
puts $file "# chain position clock instance, the chains of revision 1.2 with the two flops of revision 1.3 inside"
foreach chain [lsort -unique -integer [lmap l $chain_lines {lindex $l 0}]] {
  set position 0
  foreach line [lsort -integer -index 1 [lmap l $chain_lines {expr {[lindex $l 0] == $chain ? $l : [continue]}}]] {
    puts $file [join [list $chain $position [lindex $line 2] [lindex $line 3]] " "]
    incr position
    foreach insertion $insertions {
      if {[lindex $insertion 1] == $chain && [lindex $insertion 3] eq [lindex $line 3]} {
        puts $file [join [list $chain $position [lindex $line 2] [lindex $insertion 0]] " "]
        incr position
      }
    }
  }
}
close $file

# Nothing was added, removed, moved or resized, and no changed net is over the fanout limit.
set states [cell_states]
if {[dict size $states] != [dict size $before_cells]} {
  error "the cell count changed from [dict size $before_cells] to [dict size $states]"
}
dict for {name state} $states {
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $state} {
    error "$name was added, moved or resized"
  }
}
set touched {}
set over {}
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    lappend touched $name
    if {[load_count [$block findNet $name]] > $max_fanout} {
      lappend over $name
    }
  }
}
if {[llength $over]} {
  error "changed nets over $max_fanout loads: $over"
}

# Plan figures: each changed net with its loads before and after and the spread of its pins
set file [open $out_dir/eco_nets.txt w]
puts $file "# net loads_before loads_after pin_spread_um driver"
foreach name $touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) : 0}]
  set before [expr {[dict exists $before_loads $name] ? [dict get $before_loads $name] : 0}]
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "NULL" ? "-" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  puts $file "$name $before [load_count $net] [microns $spread] $driver_name"
}
close $file
set file [open $out_dir/eco_plan.txt w]
puts $file "cells_added 0"
puts $file "cells_removed 0"
puts $file "nets_touched [llength $touched]"
foreach {spare register} $used {
  puts $file "flop $spare $register"
}
foreach entry $flop_nets {
  puts $file "tree [join $entry { }]"
}
foreach insertion $insertions {
  puts $file "chain [join $insertion { }]"
}
foreach name $touched {
  puts $file "touched $name"
}
close $file
puts "ECO 1.3: [llength $touched] nets touched"

# Timing before routing: the change with placement estimates for every net, and in the plan against revision 1.2
if {!$plan_only} {
  read_modes 1
  source $platform_dir/setRC.tcl
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook [expr {$plan_only ? "eco13_plan" : "eco13_start"}]
estimate_parasitics -placement
set file [open $out_dir/eco_estimate.txt w]
puts $file "# driver or endpoint, worst setup slack through it at the slow corner in func (ns): routed revision 1.2,"
puts $file "# placement estimate of revision 1.2, placement estimate with the change, and routed 1.2 plus the change's delta"
foreach net $watched {
  set name [$net getName]
  set after [through_slack [driver_pin $net] max func_slow]
  if {$plan_only} {
    set routed [dict get $baseline $name routed]
    set estimate [dict get $baseline $name estimate]
    set predicted [expr {$routed eq "-" || $after eq "-" ? "-" : [format %.3f [expr {$routed + $after - $estimate}]]}]
    puts $file "[driver_pin $net] $routed $estimate $after $predicted"
  } else {
    puts $file "[driver_pin $net] - - $after -"
  }
}
set after [through_slack $level_pin max func_slow]
if {$plan_only} {
  puts $file "$level_pin [dict get $baseline level routed] [dict get $baseline level estimate] $after [format %.3f [expr {[dict get $baseline level routed] + $after - [dict get $baseline level estimate]}]]"
}
puts $file "# new endpoints and pins, setup at the slow corner in func and hold at the fast corner in func and shift"
foreach {spare register} $used {
  puts $file "$spare/D [through_slack $spare/D max func_slow] hold [through_slack $spare/D min func_fast] shift [through_slack $spare/SCD min shift_fast]"
  puts $file "$spare/Q hold [through_slack $spare/Q min func_fast] shift [through_slack $spare/Q min shift_fast]"
}
foreach text $spare_pins {
  puts $file "$text [through_slack $text max func_slow] hold [through_slack $text min func_fast]"
}
close $file
report_checks -path_delay max -through [get_pins $level_pin] -format full_clock_expanded -scene func_slow \
  > $out_dir/eco_estimate_level.rpt
if {$plan_only} {
  puts "ECO 1.3: plan written, no routing"
  exit
}

# Nets whose pins changed lose their wires, so that the router takes them anew.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $out_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

# The router writes no report and stores no marker when no gcell edge is over its adjusted capacity.
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL" || [$category getMarkerCount] == 0} {
  set file [open $out_dir/eco_congestion.rpt w]
  puts $file "no gcell edge over the adjusted capacity: the route stored no congestion marker"
  close $file
  set overflow 0
} elseif {![file exists $out_dir/eco_congestion.rpt]} {
  error "the router stored [$category getMarkerCount] congestion markers and wrote no report"
} else {
  set overflow [route_overflow $out_dir/eco_congestion.rpt]
}
puts "ECO 1.3: the incremental global route leaves $overflow tracks over the adjusted capacity"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_global_setup.rpt

# Antennas take metal jumpers only, since a diode is a new cell.
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out_dir/eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
puts "ECO 1.3: $violations router violations, $antenna_nets antenna nets"
if {$antenna_nets > 0} {
  repair_antennas $diode_cell -jumper_only -ratio_margin 20
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $out_dir/eco_antennas.rpt
  set antenna_nets [ant::antenna_violation_count]
  puts "ECO 1.3: after jumpers, $violations router violations, $antenna_nets antenna nets"
}
if {[dict size [cell_states]] != [dict size $before_cells]} {
  error "the route added or removed cells"
}

read_extracted eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_hold.rpt
report_checks -path_delay max -through [get_pins "u_regport_core.irq_level\$_DFF_PP0_/D"] -format full_clock_expanded \
  > $out_dir/eco_level.rpt
write_figures eco [list cells_added 0 nets_touched [llength $touched] overflow $overflow \
  router_violations $violations antenna_violations $antenna_nets]
save_stage eco
