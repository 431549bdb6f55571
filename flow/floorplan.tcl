# Floorplan of sfb: die from the netlist's area, macro rows, keep-outs, pins and scan flops

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_verilog [required_env NETLIST]
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

# Macro rows, north to south: orientation and wrappers from west to east
set macro_rows {
  R1 R0 {u_frame_ram0 u_map_ram0 u_mod_ram0}
  R2 MX {u_frame_ram1 u_map_ram1 u_mod_ram1}
  R3 R0 {u_hist_ram0 u_hist_ram1 u_hist_ram2 u_hist_ram3}
  R4 MX {u_tap_ram u_hist_ram4 u_hist_ram5 u_hist_ram6 u_hist_ram7}
}
set wrapper_masters {
  u_frame_ram RM_IHPSG13_1P_256x16_c2_bm_bist
  u_map_ram   RM_IHPSG13_1P_256x32_c2_bm_bist
  u_mod_ram   RM_IHPSG13_1P_256x64_c2_bm_bist
  u_tap_ram   RM_IHPSG13_1P_256x32_c2_bm_bist
  u_hist_ram  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# Macros by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macro {wrapper} {
  set found {}
  foreach inst $::macros {
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  regexp {^(u_[a-z]+_ram)} $wrapper -> kind
  set expected [dict get $::wrapper_masters $kind]
  if {[[$inst getMaster] getName] ne $expected} {
    error "$wrapper holds [[$inst getMaster] getName], the specification has $expected"
  }
  return $inst
}

set row_insts {}
set row_widths {}
set placed_count 0
foreach {row orient wrappers} $macro_rows {
  set insts {}
  set width [expr {[dict get $macro_spacing $row] * ([llength $wrappers] - 1)}]
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    lappend insts $inst
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  dict set row_insts $row $insts
  dict set row_widths $row $width
  incr placed_count [llength $insts]
}
if {$placed_count != [llength $macros]} {
  error "the netlist has [llength $macros] macros, the rows hold $placed_count"
}
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]

# Cell area, counting each plain flop at the area of its scan twin
set cell_area 0.0
set netlist_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set netlist_cell_area [expr {$netlist_cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core from the target utilization, about as wide for its height as the die
set core_area [expr {($cell_area + $macro_area) * 100.0 / $target_utilization}]
set core_width [expr {sqrt($core_area * $die_aspect)}]

set south_port_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(sb_|out_)} [$bterm getName]]} {
    incr south_port_count
  }
}
set south_pin_span [expr {$south_port_count * $pin_pitch + $pin_corner_clearance + $macro_halo}]
set north_span [expr {$north_rows_west_inset + max([dict get $row_widths R1], [dict get $row_widths R2]) + $channel_width}]
set pair_reach [expr {$top_strap_spacing / 2.0 + $top_strap_width}]
set east_channel [expr {max($south_rows_east_inset, $core_width / 36.0 + $pair_reach + $macro_halo)}]
set south_span [expr {$south_pin_span + max([dict get $row_widths R3], [dict get $row_widths R4]) + $east_channel}]
set least_core_width [expr {max($north_span, $south_span)}]
if {$core_width < $least_core_width} {
  puts [format "Floorplan: the macro rows and pins need a core %.2f um wide, wider than the %.2f um that the area gives" $least_core_width $core_width]
  set core_width $least_core_width
}

# Whole rows and whole sites. The die's height follows the rows, and its width is 1.6 times that on the 36-site
# step, so the x margins take up what the core's own rounding leaves.
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set row_count [expr {round($core_width / $die_aspect / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {round($die_aspect * $die_height / $die_width_step) * $die_width_step}]
while {$die_width - $core_width < 2 * $core_margin_x - 1e-6} {
  set die_width [expr {$die_width + $die_width_step}]
}
set core_margin_x [expr {($die_width - $core_width) / 2.0}]
if {abs($die_width / $die_height / $die_aspect - 1.0) > $die_aspect_tolerance} {
  error [format "die %.2f x %.2f um is %.3f:1, not %.1f:1" $die_width $die_height [expr {$die_width / $die_height}] $die_aspect]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 carries no signal, but the grid's straps are put on its tracks
make_tracks TopMetal1

# Band heights
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
set band_total [expr {$core_height - 4 * $macro_height - $spine_gap}]
set lower_band [expr {floor($band_total * (1.0 - $upper_band_share) / $row_height) * $row_height}]
set upper_band [expr {$band_total - $lower_band}]
if {$upper_band < 4 * $macro_halo || $lower_band < 4 * $macro_halo} {
  error "bands of $upper_band and $lower_band um leave no room for logic"
}

proc site_up {x} {
  set steps [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}

proc site_down {x} {
  set steps [expr {floor(($x - $::core_x0) / $::site_width + 1e-6)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}

proc row_down {y} {
  set steps [expr {floor(($y - $::core_y0) / $::row_height + 1e-6)}]
  return [expr {$::core_y0 + $steps * $::row_height}]
}

# Each channel beside the spine must hold a whole TopMetal1 pair, or its short rows reach only one supply.
set pair_pitch [expr {$die_width / 36.0}]
set north_rows_west [site_up [expr {max($core_x0 + $north_rows_west_inset, $pair_pitch + $pair_reach + $macro_halo)}]]
set south_rows_east [site_down [expr {min($core_x1 - $south_rows_east_inset, 35 * $pair_pitch - $pair_reach - $macro_halo)}]]

set row_bottom [dict create \
  R4 $core_y0 \
  R3 [expr {$core_y0 + $macro_height + $lower_band}] \
  R2 [expr {$core_y0 + 2 * $macro_height + $lower_band + $spine_gap}] \
  R1 [row_down [expr {$core_y1 - $macro_height}]]]
set row_west [dict create \
  R1 $north_rows_west \
  R2 $north_rows_west \
  R3 $north_rows_west \
  R4 [expr {$south_rows_east - [dict get $row_widths R4]}]]

# Macros in rows, never rotated
set macro_boxes {}
foreach {row orient wrappers} $macro_rows {
  set x [dict get $row_west $row]
  set y [dict get $row_bottom $row]
  foreach inst [dict get $row_insts $row] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x1 [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    dict set macro_boxes $row [list [dict get $row_west $row] $y $x1 [expr {$y + $macro_height}]]
    set x [expr {$x1 + [dict get $macro_spacing $row]}]
  }
}

# Keep-outs: no rows in the halos, and the two channels across the spine kept for the router
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

lassign [dict get $macro_boxes R2] r2_x0 r2_y0 r2_x1 r2_y1
lassign [dict get $macro_boxes R3] r3_x0 r3_y0 r3_x1 r3_y1
create_blockage -soft -region [list $core_x0 $r2_y0 [expr {$r2_x0 - $macro_halo}] $r2_y1]
create_blockage -soft -region [list [expr {$core_x1 - $east_crossing_width}] $r3_y0 $core_x1 $r3_y1]

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Figures
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set figures [open $out_dir/floorplan_figures.txt w]
foreach {name value} [list \
  netlist_cell_area_um2 $netlist_cell_area \
  scan_cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  core_width_um $core_width \
  core_height_um $core_height \
  die_width_um $die_width \
  die_height_um $die_height \
  least_core_width_um $least_core_width \
  core_aspect [expr {$core_width / $core_height}] \
  die_aspect [expr {$die_width / $die_height}] \
  utilization_pct $utilization \
  upper_band_um $upper_band \
  lower_band_um $lower_band] {
  puts $figures [format "%-24s %.2f" $name $value]
  puts [format "Floorplan: %-24s %.2f" $name $value]
}
close $figures

save_stage floorplan
