# Pins: the subband link on the west, the output link on the east, the rest on the south

set west_ports {}
set east_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match sb_* $name]} {
    lappend west_ports $name
  } elseif {[string match out_* $name]} {
    lappend east_ports $name
  } else {
    lappend south_ports $name
  }
}

proc bus_bits {ports bus} {
  set bits {}
  foreach name $ports {
    if {[regexp "^$bus\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# West pins face the upper band, east pins the lower band
set west_low [expr {$r2_y1 + $macro_halo}]
set west_high [expr {[lindex [dict get $macro_boxes R1] 1] - $macro_halo}]
set east_low [expr {[lindex [dict get $macro_boxes R4] 3] + $macro_halo}]
set east_high [expr {$r3_y0 - $macro_halo}]
set south_low [expr {$core_x0 + $pin_corner_clearance}]
set south_high [expr {[lindex [dict get $macro_boxes R4] 0] - $macro_halo}]
if {[llength $south_ports] * $pin_pitch > $south_high - $south_low} {
  error "[llength $south_ports] south pins do not fit between $south_low and $south_high um"
}

set_io_pin_constraint -pin_names $west_ports -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east_ports -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$south_high

foreach bus {sb_data out_data reg_addr reg_wdata reg_rdata scan_in scan_out} {
  set bits [bus_bits [concat $west_ports $east_ports $south_ports] $bus]
  if {[llength $bits]} {
    set_io_pin_constraint -group -order -pin_names $bits
  }
}

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south \
  -min_distance $pin_pitch -corner_avoidance $pin_corner_clearance
