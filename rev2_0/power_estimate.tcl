# The flow's own power estimate of a stage at the typical corner, on the peak workload's activity from sign-off

source [file join [file dirname [info script]] flow settings.tcl]
set_thread_count $thread_count

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
# No clocks are defined, as in sign-off's power check: the clock nets take their activity from the file like any
# other net, and their slews from their drivers, which also holds before the tree is built.
set_load -pin_load 0.020 [all_outputs]
source $platform_dir/setRC.tcl
if {[file exists $out_dir/$stage.spef] && $stage ni {place cts}} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# Sign-off's activity file: transitions per second and duty for each pin and port that its simulation saw
set file [open [required_env ACTIVITY]]
set activity [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set activity $name [list $rate $duty]
  }
}
close $file
if {![dict size $activity]} {
  error "no activity in $::env(ACTIVITY)"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "Power: $annotated pins annotated from [dict size $activity] names"

report_power > $out_dir/${stage}_power.rpt
report_power
