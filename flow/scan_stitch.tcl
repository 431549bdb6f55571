# Scan chains by placement: 0 to 6 on clk, balanced, and 7 on reg_clk; then buffer trees for scan_en and test_mode

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_root {net} {
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::clock_of_net $name]} {
      set root [dict get $::clock_of_net $name]
      break
    }
    lappend visited $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne "" || [llength $visited] > 32} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  foreach name $visited {
    dict set ::clock_of_net $name $root
  }
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order in horizontal bands, west to east and back; items are {x y payload}
proc band_order {items band_height} {
  set y0 [$::core yMin]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {($y - $y0) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Bands sqrt(3 A / N) high give about the shortest such path through N points spread over an area A.
# For clusters of a tree the points are counted in groups.
proc band_height {count group} {
  return [dbu [expr {sqrt(3.0 * $::core_area_um2 * $group / max($count, 1))}]]
}

# Scan flops by clock
set flops_by_clock [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $clock]} {
    error "[$inst getName] is clocked from '$clock', neither clk nor reg_clk"
  }
  dict lappend flops_by_clock $clock [list {*}[centre $inst] $inst]
}

# Chains by location
set chains {}
set clk_flops [dict get $flops_by_clock clk]
set ordered [band_order $clk_flops [band_height [llength $clk_flops] 1]]
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set length [expr {$total / $scan_chains_clk + ($chain < $total % $scan_chains_clk ? 1 : 0)}]
  lappend chains $chain clk [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}
set reg_flops [dict get $flops_by_clock reg_clk]
lappend chains $scan_chain_reg_clk reg_clk [band_order $reg_flops [band_height [llength $reg_flops] 1]]

# A chain must not end on a synchronizer's first stage, so the nearest other flop is moved to the end
proc last_not_first_stage {items} {
  for {set index [expr {[llength $items] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $items $index 2] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set item [lindex $items $index]
  return [concat [lreplace $items $index $index] [list $item]]
}

# Nets left without loads after rewiring, with the cells that drove only them
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitching, and the list for the scan simulation
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position clock instance; position 0 is next to scan_in"
foreach {chain clock items} $chains {
  set items [last_not_first_stage $items]
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach item $items {
    set inst [lindex $item 2]
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    puts $chain_file "$chain $position $clock [$inst getName]"
    incr position
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  remove_dangling $tied
  puts "Scan: chain $chain on $clock, $position flops"
}
close $chain_file

# Buffer trees: the branches that exist are mended first, then clusters of at most max_fanout loads get a buffer each
set tree_count 0
proc buffer_tree {net} {
  foreach iterm [$net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [$load_master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          buffer_tree [$output getNet]
        }
      }
    }
  }

  set master [[ord::get_db] findMaster $::tree_buffer]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[centre [$iterm getInst]] $iterm]
      }
    }
    if {[llength $loads] <= $::max_fanout} {
      return
    }
    set ordered [band_order $loads [band_height [llength $loads] $::max_fanout]]
    for {set first 0} {$first < [llength $ordered]} {incr first $::max_fanout} {
      set group [lrange $ordered $first [expr {$first + $::max_fanout - 1}]]
      set name "[$net getName]_tree_$::tree_count"
      incr ::tree_count
      set buffer [odb::dbInst_create $::block $master $name]
      set branch [odb::dbNet_create $::block $name]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
  }
}

foreach name {scan_en test_mode} {
  buffer_tree [$block findNet $name]
}
puts "Scan: $tree_count buffers added to the trees of scan_en and test_mode"
