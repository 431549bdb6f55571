# Revision 1.1 on the routed database of release 1.0: the changed registers' cones, the new flops with their clock,
# reset and scan-enable buffers, the scan chains, the reg_irq port, and incremental routing

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db [required_env RELEASE_DB]
set block [ord::get_db_block]
set cone_file [required_env ECO_CONES]
set release_chains [required_env RELEASE_CHAINS]
set eco_rounds 3
source [file join [file dirname [info script]] common.tcl]

# Mean place of the placed cells on the nets of an instance
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [centre $other_inst] cx cy
        incr x $cx
        incr y $cy
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}


proc legalize_new_cells {} {
  set fixed [fix_release_cells]
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# A clock, reset or scan-enable net of a release flop near a point, whose driver is fed by a net with room for one
# more load; the nets are searched from the nearest flop outwards.
proc tree_parent {siblings pin point} {
  set candidates {}
  foreach inst $siblings {
    lappend candidates [list [distance [centre $inst] $point] $inst]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set leaf [[[lindex $candidate 1] findITerm $pin] getNet]
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set inputs [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      continue
    }
    set parent [[lindex $inputs 0] getNet]
    if {$parent ne "NULL" && [load_count $parent] < $::max_fanout} {
      return [list $parent [[$driver_inst getMaster] getName] [[lindex $inputs 0] getMTerm] [$driver getMTerm]]
    }
  }
  error "no parent net with room near [lmap v $point {microns $v}] for pin $pin"
}

# New flops on a buffer of their own, driven from the nearest parent net of the release tree
proc hang_on_tree {flops pin siblings label} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set point [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  lassign [tree_parent $siblings $pin $point] parent master input output
  set buffer [new_inst $master eco_${label}_buffer]
  set net [new_net eco_$label]
  [$buffer findITerm [$input getName]] connect $parent
  [$buffer findITerm [$output getName]] connect $net
  foreach inst $flops {
    connect $inst $pin $net
  }
  place_at $buffer $point
  puts "ECO: $label, [llength $flops] flops on [$buffer getName] ($master) from [$parent getName]"
  lappend ::tree_buffers [list $label [$buffer getName] [$parent getName]]
}

# Release flops of the same module and reset, the siblings whose tree nets the new flops join
proc sibling_flops {name} {
  set module [join [lrange [split [lindex [split $name \$] 0] .] 0 end-1] .]
  while {$module ne ""} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first "$module." [$inst getName]] != 0 || [$inst getName] in $::new_cells} {
        continue
      }
      if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
        continue
      }
      set reset_net [[$inst findITerm RESET_B] getNet]
      if {$reset_net eq "NULL"} {
        continue
      }
      set reset [driver_of $reset_net]
      if {$reset eq "NULL" || [string match sg13g2_tie* [[[$reset getInst] getMaster] getName]]} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {![string match clknet_leaf_* [$clock_net getName]] || [clock_root $clock_net] ni {clk reg_clk}} {
        continue
      }
      lappend found $inst
    }
    if {[llength $found]} {
      return $found
    }
    set module [join [lrange [split $module .] 0 end-1] .]
  }
  error "no release flop shares a module with $name"
}


# Snapshot of the release layout
remove_fillers
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set before_cells [cell_states]
set before_pins [net_pins]
set new_cells {}
set tree_buffers {}
global_route -start_incremental

# Cone list of the patched netlist
set registers {}
set leaves [dict create]
set cone_cells {}
set file [open $cone_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  # Names keep their escaped brackets, so the line is split on blanks and never read as a Tcl list.
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    register {
      lappend registers [lrange $fields 1 end]
    }
    leaf {
      dict set leaves [lindex $fields 1] [lindex $fields 2]
    }
    cell {
      lappend cone_cells [lrange $fields 1 end]
    }
    default {
      error "$cone_file: cannot read '$line'"
    }
  }
}
close $file
puts "ECO: [llength $registers] registers, [llength $cone_cells] cone cells, [dict size $leaves] cone inputs"

# New flops are scan flops from the start, like every flop of the release.
set new_flops {}
foreach register $registers {
  lassign $register name master d_token q_name reset_token
  if {[$block findInst $name] eq "NULL"} {
    set inst [new_inst $scan_cell $name]
    connect $inst Q [new_net $q_name]
    lappend new_flops $inst
  }
}

proc resolve {token} {
  lassign [split $token :] kind name
  if {$kind eq "new"} {
    return [new_net $name]
  }
  if {![dict exists $::leaves $name]} {
    error "cone input $name is not in the leaf list"
  }
  set source [find_inst [dict get $::leaves $name]]
  set net [[$source findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$source getName] drives no net"
  }
  return $net
}

# Cone cells
foreach cell $cone_cells {
  set inst [new_inst [lindex $cell 1] [lindex $cell 0]]
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin token
    connect $inst $pin [resolve $token]
  }
}

# Changed registers take their new next state; the old one is swept below.
set dead_nets {}
foreach register $registers {
  lassign $register name master d_token
  set inst [find_inst $name]
  set old [[$inst findITerm D] getNet]
  if {$old ne "NULL"} {
    lappend dead_nets [$old getName]
  }
  connect $inst D [resolve $d_token]
}

# Dead gates: drivers of nets with no load, back to registers, macros and ports
set removed_cells {}
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        $iterm disconnect
        lappend dead_nets [$input getName]
      }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed_cells] dead cells removed"

# New cells near what they connect to, the cone from its inputs outwards
set unplaced [concat $new_flops [lmap cell $cone_cells {find_inst [lindex $cell 0]}]]
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set point [connected_centre $inst]
    if {[llength $point]} {
      place_at $inst $point
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to nothing placed"
}
legalize_new_cells

# Clock, reset and scan-enable buffers of the new flops, never a ninth load on a release net
set groups [dict create]
foreach inst $new_flops {
  set siblings [sibling_flops [$inst getName]]
  set clock [clock_root [[[lindex $siblings 0] findITerm CLK] getNet]]
  dict lappend groups $clock $inst
  dict set sibling_of [$inst getName] $siblings
}
dict for {clock flops} $groups {
  set siblings [dict get $sibling_of [[lindex $flops 0] getName]]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  set count [expr {int(ceil([llength $sorted] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    hang_on_tree $members CLK $siblings ${clock}_leaf_$group
    hang_on_tree $members RESET_B $siblings ${clock}_reset_$group
    hang_on_tree $members SCE $siblings ${clock}_scan_enable_$group
  }
}

# Scan chains: the new flops of each clock go at the ends of its chains, shortest chain first, and the chain's output
# buffer reads the last of them.
set chain_lengths [dict create]
set chain_clocks [dict create]
set chain_lines {}
set file [open $release_chains]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields chain position clock
  dict incr chain_lengths $chain
  dict set chain_clocks $chain $clock
  lappend chain_lines $fields
}
close $file
set appended [dict create]
dict for {clock flops} $groups {
  foreach inst $flops {
    set shortest ""
    dict for {chain length} $chain_lengths {
      if {[dict get $chain_clocks $chain] eq $clock && ($shortest eq "" || $length < [dict get $chain_lengths $shortest])} {
        set shortest $chain
      }
    }
    if {$shortest eq ""} {
      error "no scan chain on $clock"
    }
    dict lappend appended $shortest $inst
    dict incr chain_lengths $shortest
  }
}
dict for {chain flops} $appended {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output_buffer [driver_of [$port getNet]]
  if {$output_buffer eq "NULL"} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set buffer_input [[$output_buffer getInst] findITerm A]
  set data [$buffer_input getNet]
  set position [expr {[dict get $chain_lengths $chain] - [llength $flops]}]
  # Synchronizer stages stay in their order, so that a chain ends on a last stage.
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    connect $inst SCD $data
    set data [[$inst findITerm Q] getNet]
    lappend chain_lines [list $chain $position [dict get $chain_clocks $chain] [$inst getName]]
    incr position
  }
  connect [$output_buffer getInst] A $data
  puts "ECO: chain $chain gets [llength $flops] flops, [dict get $chain_lengths $chain] in all"
}
set file [open $out_dir/scan_chains.txt w]
puts $file "# chain position clock instance, the release chains with the flops of revision 1.1 at their ends"
foreach line $chain_lines {
  puts $file [join $line " "]
}
close $file

# reg_irq: a pin in the next free slot after the register port's group on the south edge, and a port buffer
set neighbour [$block findBTerm "reg_rdata\[31\]"]
set neighbour_box [lindex [[lindex [$neighbour getBPins] 0] getBoxes] 0]
set slot [expr {[$neighbour_box xMin] + [dbu $pin_pitch]}]
set slot_low [expr {$slot - [dbu $pin_pitch] / 2}]
set slot_high [expr {$slot + [$neighbour_box dx] + [dbu $pin_pitch] / 2}]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$neighbour_box yMin] && [$box xMax] > $slot_low && [$box xMin] < $slot_high} {
        error "the slot after reg_rdata\[31\] is taken by [$bterm getName]"
      }
    }
  }
}
set irq_net [new_net reg_irq]
set irq_port [odb::dbBTerm_create $irq_net reg_irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set irq_pin [odb::dbBPin_create $irq_port]
odb::dbBox_create $irq_pin [$neighbour_box getTechLayer] $slot [$neighbour_box yMin] [expr {$slot + [$neighbour_box dx]}] [$neighbour_box yMax]
$irq_pin setPlacementStatus PLACED
set ack_buffer [[driver_of [[$block findBTerm reg_ack] getNet]] getInst]
set irq_buffer [new_inst [[$ack_buffer getMaster] getName] eco_reg_irq_output]
set sync_output [[[find_inst "u_regport_reg.u_irq_sync.stage2_q\$_DFF_PP0_"] findITerm Q] getNet]
connect $irq_buffer A $sync_output
connect $irq_buffer X $irq_net
place_at $irq_buffer [list [expr {$slot + [$neighbour_box dx] / 2}] [[$block getCoreArea] yMin]]
legalize_new_cells

# Release nets that the cones also load can go over the fanout limit. Buffers of their own take the new loads, eight
# at most each, and where needed the release loads nearest to them.
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [load_count $net] <= $max_fanout || [llength [$net getBTerms]]} {
    continue
  }
  set new_loads {}
  set release_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $before_cells [[$iterm getInst] getName]]} {
      lappend release_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} {
    error "[$net getName] was over the fanout limit before the ECO"
  }
  set point [centre [[lindex $new_loads 0] getInst]]
  set nearest [lmap pair [lsort -integer -index 0 [lmap iterm $release_loads {list [distance [centre [$iterm getInst]] $point] $iterm}]] {lindex $pair 1}]
  set taken 0
  while {[llength $release_loads] - $taken + int(ceil(([llength $new_loads] + $taken) / double($max_fanout))) > $max_fanout} {
    incr taken
  }
  set moving [concat $new_loads [lrange $nearest 0 [expr {$taken - 1}]]]
  for {set first 0} {$first < [llength $moving]} {incr first $max_fanout} {
    set group [lrange $moving $first [expr {$first + $max_fanout - 1}]]
    set buffer [new_inst sg13g2_buf_1 eco_fanout_buffer_$split]
    set branch [new_net eco_fanout_$split]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    place_at $buffer [centre [[lindex $group 0] getInst]]
    incr split
  }
  puts "ECO: [$net getName] keeps [load_count $net] loads, [llength $moving] move to buffers of their own"
}
legalize_new_cells
global_connect
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}

# Nothing of the release has moved or changed its master.
set moved {}
dict for {name state} [cell_states] {
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] ne $state} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "release cells moved or resized: [lrange $moved 0 9]"
}

# Nets whose pins changed lose their wires, so that the router takes them anew.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $out_dir/eco_plan.txt w]
puts $file "cells_added [llength $new_cells]"
puts $file "cells_removed [llength $removed_cells]"
puts $file "nets_touched [llength $touched]"
foreach cell $removed_cells {
  puts $file "removed [join $cell { }]"
}
foreach cell $new_cells {
  puts $file "added $cell [[[find_inst $cell] getMaster] getName]"
}
foreach buffer $tree_buffers {
  puts $file "tree [join $buffer { }]"
}
foreach name $touched {
  puts $file "touched $name"
}
close $file
puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $touched] nets touched"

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
puts "ECO: the incremental global route leaves $overflow tracks over the adjusted capacity"

read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook eco_start

# Timing of the patched design on the routed wires and the global routes of the new ones
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_global_hold.rpt

# Antenna diodes, fill and the detailed route, repeated while antennas remain
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set fixed [fix_release_cells]
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $out_dir/eco_antennas.rpt
  set antenna_nets [ant::antenna_violation_count]
  puts "ECO: round $round, $violations router violations, $antenna_nets antenna nets"
  if {$antenna_nets == 0} {
    break
  }
  remove_fillers
}

read_extracted eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_hold.rpt
write_figures eco [list cells_added [llength $new_cells] cells_removed [llength $removed_cells] \
  nets_touched [llength $touched] overflow $overflow router_violations $violations antenna_violations $antenna_nets]
save_stage eco
