# Shapes of the supply nets in a DEF, for grid_current.py: openroad -exit grid_geometry.tcl with DEF and GEOMETRY set

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set out [open $::env(GEOMETRY) w]
puts $out "units\t[$block getDefUnits]"
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]

proc box_line {kind net layer box args} {
  puts $::out [join [list $kind $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$args] \t]
}

# A via is written with its outline over all its layers and its cut count, and its metal as plain shapes
proc via_line {net via x y} {
  set cuts 0
  set layers {}
  set outline {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    } else {
      lappend layers [$layer getRoutingLevel] [$layer getName]
      puts $::out [join [list viametal $net [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \t]
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$outline eq ""} {
      set outline $corners
    } else {
      lassign $outline x0 y0 x1 y1
      set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set metals [lsort -integer -stride 2 -index 0 $layers]
  if {$cuts == 0 || [llength $metals] != 4} {
    error "via [$via getName] of $net has $cuts cuts and routing layers {$metals}"
  }
  lassign $outline x0 y0 x1 y1
  puts $::out [join [list via $net [lindex $metals 1] [lindex $metals 3] $cut_layer $cuts \
    [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] \t]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  # Block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        box_line pin $name [[$box getTechLayer] getName] $box [$bterm getName]
      }
    }
  }

  # Straps, rails and vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        box_line wire $name [[$sbox getTechLayer] getName] $sbox
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      via_line $name $via {*}[$sbox getViaXY]
    }
  }

  # Supply pins of cells and macros
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      box_line cellpin $name [$layer getName] $rect [[$iterm getInst] getName]
    }
  }
}
close $out
