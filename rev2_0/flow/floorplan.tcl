# Floorplan of revision 2.0: the outline, macros and pins of revision 1.3, scan flops, and the spare clusters

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_verilog [required_env NETLIST]
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

initialize_floorplan -site $site -die_area $die_box -core_area $core_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Macros where revision 1.3 has them
set macro_rows [dict create]
foreach row [read_table $macro_table] {
  set inst [$block findInst [dict get $row name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $row master]} {
    error "the netlist has no [dict get $row master] named [dict get $row name]"
  }
  place_macro -macro_name [dict get $row name] -location [list [dict get $row x_um] [dict get $row y_um]] \
    -orientation [odb_orient [dict get $row orient]] -exact
  dict lappend macro_rows [dict get $row y_um] $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [concat {*}[dict values $macro_rows]] $inst] < 0} {
    error "macro [$inst getName] is not in the table"
  }
}

# Bounding box of the macro row that holds a given macro
proc row_box {name} {
  foreach {y insts} $::macro_rows {
    if {[lsearch -exact [lmap inst $insts {$inst getName}] $name] < 0} {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [microns [$box xMin]])}]
      set y0 [expr {min($y0, [microns [$box yMin]])}]
      set x1 [expr {max($x1, [microns [$box xMax]])}]
      set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    return [list $x0 $y0 $x1 $y1]
  }
  error "no macro row holds $name"
}

# Keep-outs as in the release: no rows in the halos, channels kept beside R2 and R3
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign [row_box u_frame_ram1.u_macro] r2_x0 r2_y0 r2_x1 r2_y1
lassign [row_box u_hist_ram0.u_macro] r3_x0 r3_y0 r3_x1 r3_y1
create_blockage -soft -region [list $core_x0 $r2_y0 [expr {$r2_x0 - $macro_halo}] $r2_y1]
create_blockage -soft -region [list [expr {$core_x1 - $east_crossing_width}] $r3_y0 $core_x1 $r3_y1]

# Pins from the revision 1.3 table
set pinned 0
foreach row [read_table $pin_table] {
  if {[$block findBTerm [dict get $row name]] eq "NULL"} {
    error "the netlist has no port [dict get $row name]"
  }
  place_pin -pin_name [dict get $row name] -layer [dict get $row layer] \
    -location [list [dict get $row x_um] [dict get $row y_um]] \
    -pin_size [list [dict get $row width_um] [dict get $row height_um]]
  incr pinned
}
puts "Floorplan: $pinned pins placed from the table"

# Synthesis sized its buffers for estimated wires; repair after placement builds what the places need.
if {$remove_synthesis_buffers} {
  set synthesis_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    # Buffers at ports stay: the port keeps its own net, and one on a tied output would take the port with it.
    set at_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set at_port 1
      }
    }
    if {!$at_port} {
      lappend synthesis_buffers [$inst getName]
    }
  }
  if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
  }
  puts "Floorplan: [llength $synthesis_buffers] synthesis buffers removed"
  if {[llength [$block getBTerms]] != $pinned} {
    error "the netlist has [llength [$block getBTerms]] ports after the buffers went, the pin table $pinned"
  }
}

# Scan flops, as in the release
source [file join $release_flow scan_swap.tcl]

# Inferred clock gates take scan_en for their test enable, as the instantiated ones do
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

# Spare clusters in the revision 1.2 pattern, fixed before placement, inputs tied
set spare_area 0.0
set spare_nets [dict create]
foreach row [read_table $spare_table] {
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

# Row stretches beyond the spares' reach take no cells
set gap_count 0
foreach row [read_table $spare_gap_table] {
  set box [list [dict get $row x0_um] [dict get $row y0_um] [dict get $row x1_um] [dict get $row y1_um]]
  if {[lindex $box 2] > [lindex $box 0]} {
    create_blockage -region $box
    incr gap_count
  }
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
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set figures [open $out_dir/floorplan_figures.txt w]
foreach {name value} [list \
  scan_cell_area_um2 [expr {$cell_area - $spare_area}] \
  spare_cell_area_um2 $spare_area \
  macro_area_um2 $macro_area \
  core_width_um [expr {$core_x1 - $core_x0}] \
  core_height_um [expr {$core_y1 - $core_y0}] \
  utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  clock_gates_retied $retied] {
  puts $figures [format "%-24s %.2f" $name $value]
  puts [format "Floorplan: %-24s %.2f" $name $value]
}
close $figures

save_stage floorplan
