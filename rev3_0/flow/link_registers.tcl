# Link registers of sb_* (north edge) and out_* (south edge) beside their pins, legal and FIRM before global
# placement: in the order of their pins, packed into rows from the edge inwards, each row $link_row_width wide from
# the west end of its edge's pins, on sites that no fixed cell (a spare) or hard blockage takes

# Flops that a port reaches through buffers and inverters alone (as in the release's link_registers.tcl)
proc link_flops {bterm} {
  set flops {}
  set seen {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set inward [expr {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]}]
        set outward [expr {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {$inward || $outward} {
          lappend flops $inst
        }
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne $net && ([$other isInputSignal] || [$other isOutputSignal])} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $flops
}

set core [$block getCoreArea]
set row_step [dbu $row_height]
set site_step [dbu $site_width]

# Stretches of a row that fixed cells already take
proc taken_spans {y} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  # and the hard blockages where no spare cluster reaches
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] <= $y && $y < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc row_covers {x0 x1 y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

set placed_links {}
foreach {edge prefix x0_um} [list north sb_ $sb_x0 south out_ $out_x0] {
  set flops {}
  foreach name [expr {$edge eq "north" ? $north_pins : $south_pins}] {
    foreach inst [link_flops [$block findBTerm $name]] {
      if {[$inst getName] ni $placed_links && $inst ni $flops} {
        lappend flops $inst
      }
    }
  }
  set row_index [expr {$edge eq "north" ? ([$core yMax] - [$core yMin]) / $row_step - 1 : 0}]
  set edge_row $row_index
  set x_start [expr {[$core xMin] + (([dbu $x0_um] - [$core xMin]) / $site_step) * $site_step}]
  set x_limit [expr {$x_start + [dbu $link_row_width]}]
  set x $x_start
  set y [expr {[$core yMin] + $row_index * $row_step}]
  set taken [taken_spans $y]
  foreach inst $flops {
    set width [[$inst getMaster] getWidth]
    while 1 {
      set clash 0
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clash 1
          set x [lindex $span 1]
        }
      }
      if {!$clash && $x + $width <= $x_limit && [row_covers $x [expr {$x + $width}] $y]} {
        break
      }
      if {!$clash} {
        # next row inwards
        set row_index [expr {$edge eq "north" ? $row_index - 1 : $row_index + 1}]
        set y [expr {[$core yMin] + $row_index * $row_step}]
        set x $x_start
        set taken [taken_spans $y]
        if {abs($row_index - $edge_row) > 40} {
          error "no room for the $edge link registers within 40 rows of the edge"
        }
      }
    }
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    lappend placed_links [$inst getName]
  }
  puts "Place: [llength $flops] $edge link registers beside the $prefix* pins"
}
# Register-port outputs on the west edge: each flop in the row of its pin, packed from the core's edge
set west_outputs 0
foreach name $west_pins {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT" || ![string match reg_* $name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row_index [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_step}]
  set y [expr {[$core yMin] + $row_index * $row_step}]
  foreach inst [link_flops $bterm] {
    if {[$inst getName] in $placed_links} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [$core xMin]
    set taken [taken_spans $y]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set x [lindex $span 1]
          set moved 1
        }
      }
    }
    if {![row_covers $x [expr {$x + $width}] $y]} {
      error "no room for the register of $name in its pin's row"
    }
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed_links [$inst getName]
    incr west_outputs
  }
}
puts "Place: $west_outputs register-port output registers beside the west pins"
puts "Place: [llength $placed_links] link registers beside their pins"
