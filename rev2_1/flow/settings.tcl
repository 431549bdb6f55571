# Layout settings of revision 2.1, over those of revision 2.0. The floorplan, grid and placement stages are those of
# revision 2.0, whose settings come from the environment (rev2_1/rev2_1.mk); the stages from the clock tree on are
# revision 2.1's own, and record every cell that a repair step inserts.

source [file join [file dirname [info script]] .. .. rev2_0 flow settings.tcl]

# Inserted cells, a table for each stage: step, instance and master of every cell that a step added. The own
# checks count hold cells by these steps.
proc start_inserted_table {stage} {
  set ::inserted_table [open [file join $::out_dir inserted_$stage.tsv] w]
  puts $::inserted_table "step\tinstance\tmaster"
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc record_inserted {step script} {
  set before [instance_masters]
  uplevel 1 $script
  set added 0
  dict for {name master} [instance_masters] {
    if {![dict exists $before $name]} {
      puts $::inserted_table "$step\t$name\t$master"
      incr added
    }
  }
  flush $::inserted_table
  return $added
}

proc close_inserted_table {} {
  close $::inserted_table
}
