# Hand-off constraints of sfb for one mode a session, with nothing left to source

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $thread_count

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries slow] {
  read_liberty $file
}
read_db $out_dir/final.odb
# The port budgets follow the mean clock arrival, which the extracted wires of the final stage set, as in the flow.
read_spef $out_dir/final.spef

# Only this mode's SDC is read, so the file written holds its constraints alone.
set mode $::env(MODE)
set files [dict create func [required_env SDC] shift [required_env SDC_SHIFT] mbist [required_env SDC_MBIST]]
set ::clock_tree_built 1
read_sdc [dict get $files $mode]
set_propagated_clock [all_clocks]

file mkdir $out_dir/views
write_sdc $out_dir/views/sfb_$mode.sdc
