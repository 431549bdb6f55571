# Scan chains of revision 2.0: 0 to 6 on clk, balanced, and 7 on reg_clk. Spare flops stay off the chains.

set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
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
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Bands sqrt(3 A / N) high give about the shortest such path through N points spread over an area A.
proc band_height {count} {
  return [dbu [expr {sqrt(3.0 * $::core_area_um2 / max($count, 1))}]]
}

proc scan_flops {} {
  set flops [dict create clk {} reg_clk {}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
      error "[$inst getName] is clocked from '$clock', neither clk nor reg_clk"
    }
    dict lappend flops $clock $inst
  }
  return $flops
}

# A chain must not end on a synchronizer's first stage
proc last_not_first_stage {insts} {
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $insts $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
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

# Port buffers: for an input, the net behind the buffer that is the port's only load; for an output, the buffer
# that drives the port's net. Without a buffer the port's net itself comes back.
proc port_buffered {net direction} {
  if {$direction eq "input"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set output [[[lindex $loads 0] getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return $net
}

# Stitches chains given as {chain clock insts ...} and writes the list for the scan simulation
proc stitch {chains path} {
  foreach {chain clock insts} $chains {
    foreach inst $insts {
      set scan_input [$inst findITerm SCD]
      set old [$scan_input getNet]
      if {$old ne "NULL"} {
        $scan_input disconnect
      }
    }
  }
  set file [open $path w]
  puts $file "# chain position clock instance; position 0 is next to scan_in"
  foreach {chain clock insts} $chains {
    set insts [last_not_first_stage $insts]
    set net [port_buffered [port_net "scan_in\[$chain\]"] input]
    set position 0
    foreach inst $insts {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
      }
      puts $file "$chain $position $clock [$inst getName]"
      incr position
    }
    set out_port [$::block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    set buffer [port_buffered $old output]
    if {$buffer ne $old} {
      # The port keeps its buffer, which takes the chain's last flop instead
      set buffer_input [$buffer findITerm A]
      set old [$buffer_input getNet]
      if {$old ne $net} {
        $buffer_input disconnect
        $buffer_input connect $net
        remove_dangling $old
      }
    } elseif {$old ne $net} {
      $out_port disconnect
      $out_port connect $net
      remove_dangling $old
    }
    puts "Scan: chain $chain on $clock, $position flops"
  }
  close $file
  # Q nets that only fed a scan input before and feed nothing now
  foreach net [$::block getNets] {
    if {[string match *_scan_q [$net getName]] && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Splits an ordered list of clk flops into the balanced clk chains, and adds the reg_clk chain
proc chains_of {clk_ordered reg_ordered} {
  set chains {}
  set total [llength $clk_ordered]
  set start 0
  for {set chain 0} {$chain < $::scan_chains_clk} {incr chain} {
    set length [expr {$total / $::scan_chains_clk + ($chain < $total % $::scan_chains_clk ? 1 : 0)}]
    lappend chains $chain clk [lrange $clk_ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
  lappend chains $::scan_chain_reg_clk reg_clk $reg_ordered
  return $chains
}

# Chains by location, before the clock tree
proc stitch_by_location {path} {
  set flops [scan_flops]
  set ordered {}
  foreach clock {clk reg_clk} {
    set items [lmap inst [dict get $flops $clock] {list {*}[centre $inst] $inst}]
    dict set ordered $clock [lmap item [band_order $items [band_height [llength $items]]] {lindex $item 2}]
  }
  stitch [chains_of [dict get $ordered clk] [dict get $ordered reg_clk]] $path
}

# Chains again once the tree stands: flops of one clock leaf follow each other, and the leaves follow their
# centres, so that a shift path crosses between leaves only where the order moves on to the next leaf.
proc stitch_by_leaf {path} {
  set flops [scan_flops]
  set ordered {}
  foreach clock {clk reg_clk} {
    set leaves [dict create]
    foreach inst [dict get $flops $clock] {
      set net [[$inst findITerm CLK] getNet]
      dict lappend leaves [$net getName] $inst
    }
    set leaf_items {}
    dict for {leaf insts} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $insts]
      lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts]
    }
    set order {}
    foreach item [band_order $leaf_items [band_height [llength $leaf_items]]] {
      set insts [lindex $item 2]
      set items [lmap inst $insts {list {*}[centre $inst] $inst}]
      lappend order {*}[lmap item [band_order $items [dbu 20]] {lindex $item 2}]
    }
    dict set ordered $clock $order
    puts "Scan: [llength $order] $clock flops on [dict size $leaves] clock leaves"
  }
  stitch [chains_of [dict get $ordered clk] [dict get $ordered reg_clk]] $path
}

# Buffer trees of scan_en and test_mode: clusters of at most max_fanout loads get a buffer each
set tree_count 0
proc buffer_tree {net} {
  set master [[ord::get_db] findMaster $::scan_tree_buffer]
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
    set ordered [band_order $loads [band_height [expr {[llength $loads] / $::max_fanout}]]]
    for {set first 0} {$first < [llength $ordered]} {incr first $::max_fanout} {
      set group [lrange $ordered $first [expr {$first + $::max_fanout - 1}]]
      set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree_$::tree_count"
      incr ::tree_count
      set buffer [odb::dbInst_create $::block $master $name]
      # A net named like a cell is read by some Verilog tools as that cell
      set branch [odb::dbNet_create $::block ${name}_net]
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

# Constant nets: a tie cell of the same kind for each group of at most max_fanout loads, placed among them
set tie_count 0
proc tie_groups {net} {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[centre [$iterm getInst]] $iterm]
    }
  }
  if {[llength $loads] <= $::max_fanout} {
    return
  }
  set ordered [band_order $loads [band_height [expr {[llength $loads] / $::max_fanout}]]]
  for {set first 0} {$first < [llength $ordered]} {incr first $::max_fanout} {
    set group [lrange $ordered $first [expr {$first + $::max_fanout - 1}]]
    set name "tie_group_$::tie_count"
    incr ::tie_count
    set tie [odb::dbInst_create $::block $master $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    [$tie findITerm $output] connect $branch
    # A constant net carries no timing, so repair keeps its hands off the group
    set_dont_touch [get_nets ${name}_net]
  }
  # The first tie now drives nothing
  set old [$driver getInst]
  odb::dbInst_destroy $old
  odb::dbNet_destroy $net
}
