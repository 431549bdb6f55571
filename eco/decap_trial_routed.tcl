# Decap trial on the routed release: every filler run of four sites or more becomes decap cells, with no reroute

set ::env(OUT_DIR) [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/trial_decap_routed"}]
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir stages.tcl]
set_thread_count $thread_count

read_corner_views
read_db build/layout/final.odb
set block [ord::get_db_block]

# Physical cells by master, and the sites that each master covers
proc fill_census {} {
  set census [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    set sites [expr {round([microns [$master getWidth]] / $::site_width)}]
    dict incr census "[$master getName] cells"
    dict incr census "[$master getName] sites" $sites
  }
  return $census
}

proc write_census {file_name} {
  set census [fill_census]
  set file [open $file_name w]
  foreach master [concat {sg13g2_decap_8 sg13g2_decap_4} $::filler_cells] {
    foreach unit {cells sites} {
      set count [expr {[dict exists $census "$master $unit"] ? [dict get $census "$master $unit"] : 0}]
      set line [format "%-16s %-6s %d" $master $unit $count]
      puts $file $line
      puts "Decap trial: $line"
    }
  }
  close $file
}

write_census $out_dir/release_fill.txt

# Filler runs: the fillers of each row that abut, as lists of instances from west to east
proc filler_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    set end {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x inst
      if {$end ne $x && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend runs $run
  }
  return $runs
}

# Decap in place of each run of four sites or more, widest first as the fill command takes them, and fillers in
# what is left of the run
proc refill_run {run index} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set first [lindex $run 0]
  lassign [$first getLocation] x y
  set orient [$first getOrient]
  set sites 0
  foreach inst $run {
    incr sites [expr {[[$inst getMaster] getWidth] / [dbu $::site_width]}]
  }
  if {$sites < 4} {
    return {}
  }
  foreach inst $run {
    odb::dbInst_destroy $inst
  }
  set placed {}
  foreach master {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} {
    set width [[$db findMaster $master] getWidth]
    set width_sites [expr {$width / [dbu $::site_width]}]
    while {$sites >= $width_sites} {
      set inst [odb::dbInst_create $block [$db findMaster $master] DECAP_${index}_[llength $placed]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $master
      incr x $width
      incr sites -$width_sites
    }
  }
  return $placed
}

# Refill, decap first
# TRIAL_FILL=command hands the runs to the fill command instead, with the decap trial's list. On a routed layout
# that command leaves many runs of four sites or more to fillers, so the replacement is done here by default.
if {[info exists ::env(TRIAL_FILL)] && $::env(TRIAL_FILL) eq "command"} {
  remove_fillers
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
} else {
  set runs [filler_runs]
  set replaced 0
  foreach run $runs {
    if {[llength [refill_run $run $replaced]]} {
      incr replaced
    }
  }
  puts "Decap trial: $replaced of [llength $runs] filler runs refilled"
}
check_placement
global_connect
write_census $out_dir/decap_routed_fill.txt

# Router's check of the unchanged wires against the new cells
puts "Decap trial: router violations [router_violations $out_dir/decap_routed_drc.rpt]"

write_db $out_dir/decap_routed.odb
write_def $out_dir/decap_routed.def
