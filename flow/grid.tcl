# Power grid of sfb, fed only at ten TopMetal1 taps on the north and south edges

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_db $out_dir/floorplan.odb
set block [ord::get_db_block]

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pairs stand at every 36th of the die width, so one pair passes each tap at W/6 to 5W/6.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_x0 [microns [[$block getCoreArea] xMin]]
set pair_pitch [expr {$die_width / 36.0}]
set pair_half [expr {($top_strap_width + $top_strap_spacing) / 2.0}]
set top_offset [expr {$pair_pitch - $pair_half - $core_x0}]

# Core grid
# The Metal5 straps run in the middle of a row, because over a rail they would block its stacked vias up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $band_strap_width -pitch $band_strap_pitch \
  -offset [expr {1.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $pair_pitch -offset $top_offset -starts_with POWER -extend_to_boundary
# A stack as wide as the strap would close 21 Metal2 and Metal4 tracks at every rail it meets, which is 40% of the
# vertical tracks in the bands. Four cuts carry the few microamperes of each rail crossing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_cuts
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The Metal5 straps start 5 um up and repeat every 30 um, so VDD crosses both VDD! and VDDARRAY! in R0 and in MX.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins -failed_via_report $out_dir/grid_failed_vias.rpt

# Taps, each a TopMetal1 pin on its own net's strap of the pair
proc strap_at {net x} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$wire xMin] <= [dbu $x] && [dbu $x] <= [$wire xMax]} {
        return [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  error "no TopMetal1 strap of [$net getName] at x = $x"
}

set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach {edge nets} [list north $north_taps south $south_taps] {
  set index 1
  foreach name $nets {
    set net [$block findNet $name]
    set tap_x [expr {$index * $die_width / 6.0}]
    set strap_x [expr {$name eq "VDD" ? $tap_x - $pair_half : $tap_x + $pair_half}]
    lassign [strap_at $net $strap_x] x0 x1
    if {$edge eq "north"} {
      set y0 [dbu [expr {$die_height - $tap_pin_length}]]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [dbu $tap_pin_length]
    }

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    puts [format "Grid: %s tap %d of %s at x = %.2f um" $edge $index $name [microns [expr {($x0 + $x1) / 2}]]]
    incr index
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out_dir/grid_$net.rpt
}

save_stage grid
