# Picture of a stage's DEF, drawn by openroad with QT_QPA_PLATFORM=offscreen; the final one goes into the README

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}]
foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $out_dir/$stage.def

# Only Metal3 and Metal4 wires are drawn: the rails and straps would hide the cells, and Metal2 and the vias blur
# the picture at this size.
set hidden {Metal1 Via1 Metal2 Via2 Via3 Via4 Metal5 TopVia1 TopMetal1}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $out_dir/$stage.png
