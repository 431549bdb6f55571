# Setup slack through each driver that the plan estimated, on the final layout of revision 1.3 with the slow corner's
# parasitics from sign-off, one corner in the session as sign-off times it

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow stages.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries slow] {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set estimates [open $::env(ESTIMATES)]
set report [open $::env(REPORT) w]
puts $report "# driver or endpoint, plan estimate (ns), signed-off parasitics (ns), difference"
while {[gets $estimates line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[string match #* $line] || [llength $fields] != 5 || ![string is double [lindex $fields 1]]} {
    continue
  }
  lassign $fields pin routed estimate after predicted
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path through $pin"
  }
  set slack [get_property $path slack]
  puts $report [format "%-45s %8s %8.3f %+8.3f" $pin $predicted $slack [expr {$slack - $predicted}]]
}
close $estimates
close $report
