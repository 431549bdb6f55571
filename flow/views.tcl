# Hand-off views of sfb for one corner a session: Liberty timing model, parasitics, and at the slow corner the LEF abstract

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $thread_count

# One corner loaded, so the model takes that corner's delays alone
set corner $::env(CORNER)
foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]

# The driving cells of the SDC name the slow library, and the chip's drivers are its own, so the model sees ideal inputs.
set_drive 0 [all_inputs]

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $out_dir/views
write_spef $out_dir/views/sfb_$corner.spef
# The timer takes the extraction only once it is read back, and the model must be timed on the wires.
read_spef $out_dir/views/sfb_$corner.spef
write_timing_model -library_name sfb_$corner $out_dir/views/sfb_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/sfb.lef
  write_verilog -remove_cells [concat $filler_cells $diode_cell] $out_dir/views/sfb.v
}
