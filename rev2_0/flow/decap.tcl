# Decap in every free stretch of the rows that takes one, widest cells first; stretches under the narrowest
# decap and hard placement blockages are left for fill after detailed routing.
proc place_decap {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name"
    }
    lappend cells [list [$master getWidth] $master]
  }
  set cells [lsort -integer -decreasing -index 0 $cells]

  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set placed 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set step [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $step}]
    set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    lappend spans [list $row_end $row_end]
    set x $row_x
    foreach span $spans {
      lassign $span span_x0 span_x1
      set gap_end [expr {min($span_x0, $row_end)}]
      # Free sites from x to the next cell, on the site grid
      set x [expr {$row_x + (($x - $row_x + $step - 1) / $step) * $step}]
      foreach entry $cells {
        lassign $entry width master
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master "DECAP_$placed"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus PLACED
          incr placed
          incr x $width
        }
      }
      set x [expr {max($x, $span_x1)}]
    }
  }
  global_connect
  return $placed
}
