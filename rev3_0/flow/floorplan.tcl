# Floorplan of revision 3.0: the tall outline on the site and strap grids, seven macro rows with their channels,
# pins on the north, south and west edges, scan flops, and spare clusters placed anew over the new rows

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_verilog [required_env NETLIST]
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Outline on the grids (doc/revision_3_0.rst)
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set row_count [expr {round($core_height / $row_height)}]
if {abs($die_width / $die_width_step - round($die_width / $die_width_step)) > 1e-6} {
  error "die width $die_width um is not a multiple of $die_width_step um"
}
if {abs($row_count * $row_height - $core_height) > 1e-6} {
  error "core height $core_height um is not a whole number of $row_height um rows"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || $core_margin_x < 10.08 - 1e-6} {
  error "core width $core_width um is off the site grid or its x margins of $core_margin_x um are under 10.08 um"
}
if {abs($die_height / $die_width / $die_aspect - 1.0) > $die_aspect_tolerance} {
  error [format "die %.2f x %.2f um is 1:%.4f, not 1:%.1f" $die_width $die_height [expr {$die_height / $die_width}] $die_aspect]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Macros by query: each wrapper holds one
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc find_macro {wrapper} {
  set found [lsearch -all -inline -regexp [lmap inst $::macros {$inst getName}] "^${wrapper}\[./\]u_macro\$"]
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [$::block findInst [lindex $found 0]]
}

proc row_down {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set macro_boxes [dict create]
set placed_count 0
foreach {row orient wrappers first_row x_offset} $macro_row_plan {
  set y [expr {$first_row eq "top" ? [row_down [expr {$core_y1 - $macro_height}]] : $core_y0 + $first_row * $row_height}]
  set x [expr {$core_x0 + $x_offset}]
  set x_start $x
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    set x_end $x
    set x [expr {$x + $macro_gap}]
    incr placed_count
  }
  if {$x_end > $core_x1 + 1e-6} {
    error "row $row ends at $x_end um, beyond the core's east edge at $core_x1 um"
  }
  dict set macro_boxes $row [list $x_start $y $x_end [expr {$y + $macro_height}]]
  puts [format "Floorplan: %s %s %s from (%.2f, %.2f) to (%.2f, %.2f)" $row $orient $wrappers $x_start $y $x_end \
    [expr {$y + $macro_height}]]
}
if {$placed_count != [llength $macros]} {
  error "the netlist has [llength $macros] macros, the rows hold $placed_count"
}
set boxes [dict values $macro_boxes]
foreach a $boxes {
  foreach b $boxes {
    if {$a ne $b && [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] \
        && [lindex $b 1] < [lindex $a 3]} {
      error "macro rows $a and $b overlap"
    }
  }
}

# No rows in the halos; the openings of the crossed rows kept from the placer for the nets that cross them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channels {}
foreach row $crossed_rows {
  lassign [dict get $macro_boxes $row] x0 y0 x1 y1
  foreach {cx0 cx1} [list $core_x0 [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}] $core_x1] {
    if {$cx1 - $cx0 > 1.0} {
      create_blockage -soft -region [list $cx0 $y0 $cx1 $y1]
      lappend channels [list $row $cx0 $y0 $cx1 $y1]
      puts [format "Floorplan: channel of %s from x = %.2f to %.2f um, %.2f um wide" $row $cx0 $cx1 [expr {$cx1 - $cx0}]]
    }
  }
}

# Pins from the plan's order
set pin_rows {}
proc place_edge_pin {name layer x y} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "the netlist has no port $name"
  }
  set size [expr {$layer eq $::pin_layer_west ? {0.72 0.2} : {0.2 0.72}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
set index 0
foreach name $north_pins {
  place_edge_pin $name $pin_layer_north_south [expr {$sb_x0 + $index * $pin_pitch_north_south}] [expr {$die_height - 0.36}]
  incr index
}
set index 0
foreach name $south_pins {
  place_edge_pin $name $pin_layer_north_south [expr {$out_x0 + $index * $pin_pitch_north_south}] 0.36
  incr index
}
set clk_index [lsearch -exact $west_pins clk]
set index 0
foreach name $west_pins {
  place_edge_pin $name $pin_layer_west 0.36 [expr {$clk_y + ($index - $clk_index) * $pin_pitch_west}]
  incr index
}
set pinned [expr {[llength $north_pins] + [llength $south_pins] + [llength $west_pins]}]
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$ports != $pinned || [llength [lsort -unique [concat $north_pins $south_pins $west_pins]]] != $pinned} {
  error "the netlist has $ports signal ports, the pin plan $pinned"
}
puts "Floorplan: $pinned pins, [llength $north_pins] north, [llength $south_pins] south, [llength $west_pins] west"

# Scan flops, as in the release
source [file join $release_flow scan_swap.tcl]

# Inferred clock gates take scan_en for their test enable, as the instantiated ones do (as in revision 2.0)
set scan_enable [$block findNet scan_en]
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], neither scan_en nor a tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "Floorplan: $retied inferred clock gates on scan_en"

# Spare clusters: rows after the cuts go to the plan script, which puts clusters in the pattern of revision 2.0
# so that every row lies within reach, the rows in front of the SRAM pins first, clear of the link registers' corners
set rows_file [open $out_dir/floorplan_rows.txt w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $rows_file [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $rows_file
set link_depth [expr {10 * $row_height}]
set keep_clear [list \
  [expr {$sb_x0 - 8}] [expr {$core_y1 - $link_depth}] [expr {$sb_x0 + $link_row_width + 8}] $core_y1 \
  [expr {$out_x0 - 8}] $core_y0 [expr {$out_x0 + $link_row_width + 8}] [expr {$core_y0 + $link_depth}]]
set pin_edges {}
foreach {row orient wrappers first_row x_offset} $macro_row_plan {
  lappend pin_edges {*}[dict get $macro_boxes $row] [expr {$orient eq "MX" ? 1 : 0}]
}
exec python3 [file join $revision_3_0_flow .. spare_plan.py] --rows $out_dir/floorplan_rows.txt --macros {*}$pin_edges \
  --pattern $spare_pattern_table --reach $spare_reach --clusters $spare_clusters --site $site_width --row-height $row_height \
  --core $core_x0 $core_y0 --keep-clear {*}$keep_clear \
  --spares $out_dir/spares.csv --gaps $out_dir/spare_gaps.csv >@ stdout

set spare_area 0.0
set spare_nets [dict create]
foreach row [read_table $out_dir/spares.csv] {
  set master [$db findMaster [dict get $row master]]
  if {$master eq "NULL"} {
    error "no master [dict get $row master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $row name]]
  $inst setOrient [odb_orient [dict get $row orient]]
  $inst setLocation [dbu [dict get $row x_um]] [dbu [dict get $row y_um]]
  $inst setPlacementStatus FIRM
  foreach connection [dict get $row pins] {
    lassign [split $connection =] pin name
    if {![dict exists $spare_nets $name]} {
      dict set spare_nets $name [odb::dbNet_create $block $name]
    }
    [$inst findITerm $pin] connect [dict get $spare_nets $name]
  }
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set gap_count 0
set gap_file [open $out_dir/spare_gaps.csv]
set gap_lines [lrange [split [string trim [read $gap_file]] \n] 1 end]
close $gap_file
foreach line $gap_lines {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  create_blockage -region [split $line ,]
  incr gap_count
}
puts "Floorplan: $gap_count placement blockages where no spare cluster reaches"

# Starting utilization: the scan netlist, the spares and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_bounds low high
if {$utilization < $low || $utilization > $high} {
  error [format "starting utilization %.2f%% is outside %.0f%% to %.0f%%" $utilization $low $high]
}
set figures [open $out_dir/floorplan_figures.txt w]
foreach {name value} [list \
  scan_cell_area_um2 [expr {$cell_area - $spare_area}] \
  spare_cell_area_um2 $spare_area \
  macro_area_um2 $macro_area \
  die_width_um $die_width \
  die_height_um $die_height \
  die_area_um2 [expr {$die_width * $die_height}] \
  core_width_um $core_width \
  core_height_um $core_height \
  aspect [expr {$die_height / $die_width}] \
  utilization_pct $utilization \
  clock_gates_retied $retied \
  channels [llength $channels]] {
  puts $figures [format "%-24s %.2f" $name $value]
  puts [format "Floorplan: %-24s %.2f" $name $value]
}
close $figures
set file [open $out_dir/floorplan_channels.csv w]
puts $file "row,x0_um,y0_um,x1_um,y1_um"
foreach channel $channels {
  puts $file [join [lmap value $channel {expr {[string is double $value] ? [format %.2f $value] : $value}}] ,]
}
close $file

save_stage floorplan
