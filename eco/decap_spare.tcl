# Revision 1.2 on the routed database of revision 1.1: spare cell clusters with their tie cells, decap cells in the
# clear filler sites, and incremental routing of the tie nets

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db [required_env REVISION_DB]
set block [ord::get_db_block]
set revision_chains [required_env REVISION_CHAINS]
source [file join [file dirname [info script]] common.tcl]
set eco_rounds 3

# Clear sites: no Metal1 or Via1 shape of a signal net within 0.22 um of the site, the kit's Metal1 spacing for
# shapes 0.3 um wide and more, which the decap cells' supply fingers are.
set clearance [dbu 0.22]
set reach [dbu 150]
# Cluster points stand this far inside the reach, for the spread of a cluster's cells around its point.
set spread_margin [dbu 10]
set max_share 0.03
set cluster_cells {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1 aoi21 sg13g2_a21oi_1 buf sg13g2_buf_4
}
set tie_cell sg13g2_tielo
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Snapshot of revision 1.1
remove_fillers
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set before_cells [cell_states]
set before_pins [net_pins]
set new_cells {}
global_route -start_incremental

# Rows and their free sites
set site_width 0
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set count [$row getSiteCount]
  lappend rows [list $x $y $count [$row getOrient] $height]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set row_count [llength $rows]

# Sites of a row that overlap a span of x
proc site_span {r x_low x_high} {
  lassign [lindex $::rows $r] x y count
  set first [expr {max(0, ($x_low - $x) / $::site_width)}]
  set last [expr {min($count - 1, ($x_high - $x - 1) / $::site_width)}]
  return [list $first $last]
}

proc mark {array_name r first last value} {
  upvar #0 $array_name flags
  if {$last >= $first} {
    set flags($r) [string replace $flags($r) $first $last [string repeat $value [expr {$last - $first + 1}]]]
  }
}

# Rows by their y, so that a box finds its rows without a scan of all of them
set row_y [dict create]
for {set r 0} {$r < $row_count} {incr r} {
  dict lappend row_y [lindex $rows $r 1] $r
}
set row_height [lindex $rows 0 4]

set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]

proc rows_at {y_low y_high} {
  set found {}
  set y [expr {$::row_base + (($y_low - $::row_base) / $::row_height) * $::row_height}]
  for {} {$y < $y_high} {incr y $::row_height} {
    if {$y + $::row_height > $y_low && [dict exists $::row_y $y]} {
      lappend found {*}[dict get $::row_y $y]
    }
  }
  return $found
}

# Runs of free clear sites, a list of {first length} for each row
proc clear_runs {r} {
  set runs {}
  foreach span [regexp -all -indices -inline {0+} $::occupied($r)] {
    lassign $span first last
    foreach clear_span [regexp -all -indices -inline {1+} [string range $::clear($r) $first $last]] {
      lassign $clear_span start end
      lappend runs [list [expr {$first + $start}] [expr {$end - $start + 1}]]
    }
  }
  return $runs
}

# Free sites, and free sites that are clear, of every row from the database as it stands; returns the counts of free
# sites, clear ones and signal shapes
proc read_sites {} {
  set block [ord::get_db_block]
  for {set r 0} {$r < $::row_count} {incr r} {
    set ::occupied($r) [string repeat 0 [lindex $::rows $r 2]]
    set ::clear($r) [string repeat 1 [lindex $::rows $r 2]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach r [rows_at [$box yMin] [expr {[$box yMin] + 1}]] {
      lassign [site_span $r [$box xMin] [$box xMax]] first last
      mark occupied $r $first $last 1
    }
  }

  # Signal Metal1 and Via1 near a site take it out of the clear ones.
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set signal_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }
      incr signal_shapes
      set x_low [expr {[$shape xMin] - $::clearance}]
      set x_high [expr {[$shape xMax] + $::clearance}]
      foreach r [rows_at [expr {[$shape yMin] - $::clearance}] [expr {[$shape yMax] + $::clearance}]] {
        lassign [site_span $r $x_low $x_high] first last
        mark clear $r $first $last 0
      }
    }
  }

  set free_sites 0
  set clear_sites 0
  for {set r 0} {$r < $::row_count} {incr r} {
    incr free_sites [regexp -all {0} $::occupied($r)]
    set ::runs($r) [clear_runs $r]
    foreach run $::runs($r) {
      incr clear_sites [lindex $run 1]
    }
  }
  return [list $free_sites $clear_sites $signal_shapes]
}

lassign [read_sites] free_sites clear_sites signal_shapes
puts [format "Spares: %d filler sites, %d clear (%.1f%%), %d signal Metal1 and Via1 shapes" $free_sites $clear_sites \
  [expr {100.0 * $clear_sites / $free_sites}] $signal_shapes]

# Cluster pattern from the floorplan: two staggered rows of points in each band between macro rows, placed so that
# a band's edges and its middle line are reached alike; the cells that they leave out of reach, beside the macro rows'
# open ends and in the spine's gaps, get points by a greedy cover.
set core [$block getCoreArea]
set macro_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [$box yMax]
  }
}
set row_spans {}
foreach y [lsort -integer [dict keys $macro_rows]] {
  lappend row_spans [list $y [tcl::mathfunc::max {*}[dict get $macro_rows $y]]]
}

set target [expr {$reach - $spread_margin}]
set points {}
for {set i 0} {$i < [llength $row_spans] - 1} {incr i} {
  set bottom [lindex $row_spans $i 1]
  set top [lindex $row_spans [expr {$i + 1}] 0]
  set height [expr {$top - $bottom}]
  if {$height < $target} {
    continue
  }
  set inset [expr {($height - $target) / 3}]
  set columns [expr {int(ceil(double([$core dx]) / (2 * ($target - $inset))))}]
  set pitch [expr {double([$core dx]) / $columns}]
  foreach {offset y} [list 0.25 [expr {$bottom + $inset}] 0.75 [expr {$top - $inset}]] {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {[$core xMin] + int(($column + $offset) * $pitch)}] $y band]
    }
  }
  puts [format "Spares: band %.2f to %.2f um, rows %.2f um inside its edges, %d columns %.1f um apart" \
    [microns $bottom] [microns $top] [microns $inset] $columns [microns [expr {int($pitch)}]]]
}
set planned [llength $points]

# Standard cells of revision 1.1, which every cluster must reach
set cell_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cell_points [centre $inst]
  }
}

proc out_of_reach {cells points limit} {
  set found {}
  foreach cell $cells {
    set reached 0
    foreach point $points {
      if {[distance $cell $point] <= $limit} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend found $cell
    }
  }
  return $found
}

# The greedy cover works on 10 um bins of the cells left out, and takes the bin that reaches most of them.
set bin [dbu 10]
set uncovered [out_of_reach $cell_points $points $target]
set left_out [llength $uncovered]
while {[llength $uncovered]} {
  set bins [dict create]
  foreach cell $uncovered {
    dict incr bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
  }
  set best {}
  set best_count 0
  dict for {candidate count} $bins {
    set centre [lmap value $candidate {expr {$value * $bin + $bin / 2}}]
    set reached 0
    dict for {other other_count} $bins {
      if {[distance $centre [lmap value $other {expr {$value * $bin + $bin / 2}}]] <= $target - $bin} {
        incr reached $other_count
      }
    }
    if {$reached > $best_count} {
      set best_count $reached
      set best $centre
    }
  }
  lappend points [list {*}$best cover]
  set uncovered [out_of_reach $uncovered [list $best] $target]
}
puts "Spares: [llength $points] clusters, $planned on the band rows and [expr {[llength $points] - $planned}] for the\
  $left_out cells that those leave out of reach"

# Spare cells go into the free clear sites nearest their point, largest first.
proc place_spare {inst point} {
  lassign $point px py
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set best {}
  set best_distance 1e18
  for {set r 0} {$r < $::row_count} {incr r} {
    lassign [lindex $::rows $r] x y count orient height
    set dy [expr {abs($y + $height / 2 - $py)}]
    if {$dy >= $best_distance} {
      continue
    }
    set index 0
    foreach run $::runs($r) {
      lassign $run first length
      if {$length >= $width} {
        set site [expr {int(round(double($px - $x) / $::site_width - $width / 2.0))}]
        set site [expr {max($first, min($first + $length - $width, $site))}]
        set d [expr {$dy + abs($x + ($site * 2 + $width) * $::site_width / 2 - $px)}]
        if {$d < $best_distance} {
          set best_distance $d
          set best [list $r $index $site]
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    error "no clear run of $width sites for [$inst getName]"
  }
  lassign $best r index site
  lassign [lindex $::runs($r) $index] first length
  set pieces {}
  if {$site > $first} {
    lappend pieces [list $first [expr {$site - $first}]]
  }
  if {$first + $length > $site + $width} {
    lappend pieces [list [expr {$site + $width}] [expr {$first + $length - $site - $width}]]
  }
  set ::runs($r) [lreplace $::runs($r) $index $index {*}$pieces]
  mark occupied $r $site [expr {$site + $width - 1}] 1
  lassign [lindex $::rows $r] x y count orient
  $inst setOrient $orient
  $inst setLocation [expr {$x + $site * $::site_width}] $y
  $inst setPlacementStatus FIRM
  return $best_distance
}

set spare_rows {}
set tie_nets {}
set clusters {}
set cluster 0
foreach point $points {
  set label [format spare_c%02d $cluster]
  set spares {}
  foreach {role master} $cluster_cells {
    lappend spares [new_inst $master ${label}_$role]
  }
  set inputs {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set tie 0} {$tie * $max_fanout < [llength $inputs]} {incr tie} {
    lappend ties [new_inst $tie_cell ${label}_tielo$tie]
  }
  set members [concat $spares $ties]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
    place_spare $inst $point
  }

  # Each tie cell drives the inputs nearest to it, at most eight.
  set inputs [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
  }}} $inputs]
  set ties [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $ties]
  set tie 0
  foreach inst $ties {
    set net [new_net ${label}_tie$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $max_fanout}] [expr {($tie + 1) * $max_fanout - 1}]] {
      $iterm connect $net
    }
    lappend tie_nets [$net getName]
    incr tie
  }

  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
    set location [$inst getLocation]
    lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] $label \
      [microns [lindex $location 0]] [microns [lindex $location 1]] [$inst getOrient]]
  }
  set centre_point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set spread 0
  foreach inst $members {
    set spread [expr {max($spread, [distance [centre $inst] $centre_point])}]
  }
  lappend clusters [list $label {*}$point {*}$centre_point $spread]
  incr cluster
}

# Reach of the clusters, measured from each cluster's centre
set farthest 0
foreach cell $cell_points {
  set nearest 1e18
  foreach entry $clusters {
    set nearest [expr {min($nearest, [distance $cell [lrange $entry 4 5]])}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set spare_count [llength $spare_rows]
set share [expr {double($spare_count) / ([llength $cell_points] + $spare_count)}]
puts [format "Spares: %d cells in %d clusters, %.2f%% of the cells, every cell within %.1f um of a cluster" \
  $spare_count [llength $clusters] [expr {100 * $share}] [microns $farthest]]
if {$share > $max_share} {
  error "spare and tie cells are [format %.2f%% [expr {100 * $share}]] of the cells"
}

# Decap cells fill what is left of each clear run, for the most gate area and then the most sites. A decap_8 has
# twice the gate of a decap_4 in 7 sites against 4.
set decap_widths [lmap master $decap_cells {expr {[[[ord::get_db] findMaster $master] getWidth] / $site_width}}]
lassign $decap_widths wide narrow
set decap_count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set decap_rows {}

proc place_decaps {} {
  set block [ord::get_db_block]
  lassign $::decap_widths wide narrow
  set sites 0
  for {set r 0} {$r < $::row_count} {incr r} {
    lassign [lindex $::rows $r] x y count orient
    foreach run $::runs($r) {
      lassign $run first length
      set best_gate 0
      set best_cover 0
      set best {0 0}
      for {set a 0} {$a * $wide <= $length} {incr a} {
        set b [expr {($length - $a * $wide) / $narrow}]
        set gate [expr {2 * $a + $b}]
        set cover [expr {$a * $wide + $b * $narrow}]
        if {$gate > $best_gate || ($gate == $best_gate && $cover > $best_cover)} {
          set best_gate $gate
          set best_cover $cover
          set best [list $a $b]
        }
      }
      set site $first
      foreach master $::decap_cells number $best width $::decap_widths {
        for {set i 0} {$i < $number} {incr i} {
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] decap_${r}_$site]
          $inst setOrient $orient
          $inst setLocation [expr {$x + $site * $::site_width}] $y
          $inst setPlacementStatus FIRM
          dict incr ::decap_count $master
          lappend ::decap_rows [list [$inst getName] $master [microns [expr {$x + $site * $::site_width}]] [microns $y]]
          incr site $width
        }
      }
      incr sites $best_cover
    }
  }
  return $sites
}
set decap_sites [place_decaps]
puts "Spares: decap [dict get $decap_count sg13g2_decap_8] x decap_8 and [dict get $decap_count sg13g2_decap_4] x decap_4,\
  $decap_sites of $clear_sites clear sites"

# Plan, spare table, decap list
set file [open $out_dir/eco_plan.txt w]
puts $file "clusters [llength $clusters]"
puts $file "spare_cells [expr {$spare_count - [llength $tie_nets]}]"
puts $file "tie_cells [llength $tie_nets]"
puts $file "tie_nets [llength $tie_nets]"
puts $file "cells_added $spare_count"
puts $file "decap_8 [dict get $decap_count sg13g2_decap_8]"
puts $file "decap_4 [dict get $decap_count sg13g2_decap_4]"
puts $file "decap_sites $decap_sites"
puts $file "filler_sites_before $free_sites"
puts $file "clear_filler_sites_before $clear_sites"
puts $file "filler_sites_removed [expr {$decap_sites + [tcl::mathop::+ {*}[lmap row $spare_rows {
  expr {[[[ord::get_db] findMaster [lindex $row 1]] getWidth] / $site_width}}]]}]"
puts $file "largest_distance_um [microns $farthest]"
puts $file "share_pct [format %.3f [expr {100 * $share}]]"
foreach entry $clusters {
  lassign $entry label px py kind cx cy spread
  puts $file "cluster $label $kind point [microns $px] [microns $py] centre [microns $cx] [microns $cy] spread [microns $spread]"
}
close $file

set file [open $out_dir/spare_cells.csv w]
puts $file "name,master,cluster,x_um,y_um,orient"
foreach row $spare_rows {
  puts $file [join $row ,]
}
close $file

# Nets that a metal-only change could take a spare flop onto: the nearest clock leaf, scan-enable and reset nets of
# each clock with room for one more load
set candidates [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match spare_* [$net getName]] || [load_count $net] >= $max_fanout} {
    continue
  }
  set kind ""
  if {[string match clknet_leaf_* [$net getName]]} {
    set kind "[clock_root $net] clock"
  } else {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE"} {
        set kind "scan enable"
        break
      }
      if {$pin eq "RESET_B"} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set kind "[clock_root [[[$iterm getInst] findITerm CLK] getNet]] reset"
        }
        break
      }
    }
  }
  if {$kind in {"clk clock" "reg_clk clock" "scan enable" "clk reset" "reg_clk reset"}} {
    dict lappend candidates $kind [list [$net getName] [lmap iterm [$net getITerms] {centre [$iterm getInst]}]]
  }
}
set file [open $out_dir/spare_reach.csv w]
set kinds {"clk clock" "reg_clk clock" "scan enable" "clk reset" "reg_clk reset"}
puts $file "cluster,[join [lmap kind $kinds {format "%s net,%s um" $kind $kind}] ,]"
foreach entry $clusters {
  set point [lrange $entry 4 5]
  set fields [lindex $entry 0]
  foreach kind $kinds {
    set best_net none
    set best 1e18
    foreach candidate [expr {[dict exists $candidates $kind] ? [dict get $candidates $kind] : {}}] {
      foreach pin [lindex $candidate 1] {
        if {[distance $pin $point] < $best} {
          set best [distance $pin $point]
          set best_net [lindex $candidate 0]
        }
      }
    }
    if {$best_net eq "none"} {
      error "no $kind net with room for cluster [lindex $entry 0]"
    }
    lappend fields $best_net [microns $best]
  }
  puts $file [join $fields ,]
}
close $file

if {[info exists ::env(SPARE_PLAN_ONLY)]} {
  exit
}

# Filler in the rest, supplies, and the global route of the tie nets
filler_placement $filler_cells
check_placement
global_connect

# Nothing of revision 1.1 has moved or changed its master, and only the tie nets are new.
set moved {}
dict for {name state} [cell_states] {
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] ne $state} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "revision 1.1 cells moved or resized: [lrange $moved 0 9]"
}
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    lappend touched $name
  }
}
set changed [lmap name $touched {expr {[string match spare_* $name] ? [continue] : $name}}]
if {[llength $changed]} {
  error "revision 1.1 nets changed their pins: [lrange $changed 0 9]"
}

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
puts "Spares: the incremental global route leaves $overflow tracks over the adjusted capacity"

read_modes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source_hook spare_start

# Antenna diodes and the detailed route, repeated while antennas remain
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set fixed [fix_release_cells]
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $out_dir/eco_antennas.rpt
  set antenna_nets [ant::antenna_violation_count]
  puts "Spares: round $round, $violations router violations, $antenna_nets antenna nets"
  if {$antenna_nets == 0} {
    break
  }
}

# Wires that the router moved aside can leave more filler sites clear. Decap takes those too, and the router and the
# antenna check run once more over them. The flow's filler removal would take the decap cells as well, since they are
# spacers too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
lassign [read_sites] free_after clear_after
set late_sites [place_decaps]
incr decap_sites $late_sites
puts "Spares: the route left $clear_after clear filler sites, and decap takes $late_sites of them"
filler_placement $filler_cells
check_placement
global_connect
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out_dir/eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
puts "Spares: after the late decap, $violations router violations, $antenna_nets antenna nets"

set file [open $out_dir/eco_plan.txt a]
puts $file "decap_late_sites $late_sites"
puts $file "decap_8_final [dict get $decap_count sg13g2_decap_8]"
puts $file "decap_4_final [dict get $decap_count sg13g2_decap_4]"
puts $file "decap_sites_final $decap_sites"
close $file
set file [open $out_dir/decap_cells.csv w]
puts $file "name,master,x_um,y_um"
foreach row $decap_rows {
  puts $file [join $row ,]
}
close $file

# New cells take the placed state of the rest.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

read_extracted eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_hold.rpt
write_figures eco [list cells_added $spare_count clusters [llength $clusters] tie_nets [llength $tie_nets] \
  decap_8 [dict get $decap_count sg13g2_decap_8] decap_4 [dict get $decap_count sg13g2_decap_4] \
  decap_sites $decap_sites overflow $overflow router_violations $violations antenna_violations $antenna_nets]

# The chains of revision 1.1 stand as they are, and the spare flops are on none of them.
file copy -force $revision_chains $out_dir/scan_chains.txt
save_stage eco
