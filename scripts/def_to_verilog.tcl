# Verilog netlist of a sfb DEF: openroad -exit def_to_verilog.tcl with DEF and VERILOG set

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)
write_verilog $::env(VERILOG)
