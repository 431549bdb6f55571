# Block timing of the final layout at one corner, for scripts/check_views.py

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stages.tcl]

set corner $::env(CORNER)
set task $::env(TASK)

# Views and layout, this corner's libraries alone
foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(DATABASE)

proc worst_path {paths clock} {
  set worst ""
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Constraints of one mode as the hand-off set has them, or read as the session that wrote them did
# The port delays follow the register nearest the mean clock arrival, which the SDC picks with the wires it sees, so
# the parasitics come first, as in that session.
if {$task eq "constraints"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  if {$::env(WRITTEN) eq "0"} {
    set_propagated_clock [all_clocks]
  }
  puts [format "SLACK setup %.5f hold %.5f" [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "DONE $corner $task"
  exit
}

# The views are written with ideal drive, and a driving cell hides set_drive, so the SDC's driving cells are dropped.
rename set_driving_cell sdc_driving_cell
set dropped_drivers 0
proc set_driving_cell {args} {
  incr ::dropped_drivers
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "DROPPED_DRIVERS $dropped_drivers"

# Ports of each clock, as check_views.py lists them
set interfaces $::env(INTERFACES)

# Setup and hold at the inputs
# The model leaves clock uncertainty to the chip, so the figures must leave it out too.
foreach interface $interfaces {
  lassign $interface clock input_patterns
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty 0 [get_clocks $clock]
  set inputs [get_ports -quiet -filter "direction == input" $input_patterns]
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  foreach port $inputs {
    foreach edge {rise fall} {
      set path [worst_path [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] $clock]
      if {$path eq ""} {
        puts "SETUP $clock [get_full_name $port] $edge none"
      } else {
        puts [format "SETUP %s %s %s %.5f %s" $clock [get_full_name $port] $edge \
          [expr {$period - [get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
      }
      set path [worst_path [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] $clock]
      if {$path eq ""} {
        puts "HOLD $clock [get_full_name $port] $edge none"
      } else {
        puts [format "HOLD %s %s %s %.5f %s" $clock [get_full_name $port] $edge \
          [expr {-[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# Clock to output
# The model's clock-to-output arcs carry no derate, since the chip's derates scale them as any cell's, so none is applied here.
unset_timing_derate
foreach interface $interfaces {
  lassign $interface clock input_patterns output_patterns
  set outputs [get_ports -quiet -filter "direction == output" $output_patterns]
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set path [worst_path [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] $clock]
      if {$path eq ""} {
        puts "CLOCK_TO_OUTPUT $clock [get_full_name $port] $edge none"
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      puts [format "CLOCK_TO_OUTPUT %s %s %s %.5f %s %d" $clock [get_full_name $port] $edge [get_property $path arrival] \
        $start [llength [get_ports -quiet $start]]]
    }
  }
}
puts "DONE $corner $task"
