# Hold paths through each hold buffer of a final layout at one corner (fast unless CORNER says), in every mode

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stages.tcl]
set_thread_count $thread_count

# One corner alone, with sign-off's parasitics of that corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
if {$corner ni $corners} {
  error "CORNER must be one of $corners"
}
foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db [required_env DATABASE]
set ::clock_tree_built 1
read_spef -name $corner [required_env SPEF]

# Each mode gets its scene before its SDC, because the port delays of the SDC follow the mean clock arrival, which
# only a timed scene gives.
set sdc_files [dict create func [required_env SDC] shift [required_env SDC_SHIFT] mbist [required_env SDC_MBIST]]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
  read_sdc -mode $mode [dict get $sdc_files $mode]
  set_propagated_clock [all_clocks]
}
set_mode func

# Rows of the layout's table of inserted cells (HOLD_CELLS) whose step ends in _hold, whatever the cells are named
proc inserted_hold_cells {path} {
  if {[catch {open $path} stream]} {
    error "HOLD_CELLS: $stream"
  }
  set lines [split [read $stream] \n]
  close $stream
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  if {[lindex $lines 0] ne "step\tinstance\tmaster"} {
    error "HOLD_CELLS: the header of $path is not step, instance and master separated by tabs"
  }
  set cells {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![regexp {^[A-Za-z]\w*$} [lindex $fields 0]]
        || ![regexp {^\S+$} [lindex $fields 1]] || ![regexp {^\S+$} [lindex $fields 2]]} {
      error "HOLD_CELLS: line $number of $path is not a step, an instance and a master"
    }
    # A later stage can reuse the name of a cell that an earlier one removed, so the last row of a name counts.
    lassign $fields step instance
    dict set cells $instance $step
  }
  return [dict filter $cells script {instance step} {string match *_hold $step}]
}

set block [ord::get_db_block]
set hold_cells {}
if {[info exists ::env(HOLD_CELLS)]} {
  set removed 0
  foreach name [dict keys [inserted_hold_cells $::env(HOLD_CELLS)]] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    } else {
      lappend hold_cells $name
    }
  }
  if {$removed} {
    puts "Hold trace: cells of the hold steps in $::env(HOLD_CELLS) no longer in $::env(DATABASE): $removed"
  }
  if {![llength $hold_cells]} {
    puts "Hold trace: no cells of the hold steps in $::env(HOLD_CELLS) are in $::env(DATABASE)"
  }
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend hold_cells [$inst getName]
    }
  }
  # A layout with no hold cell gets a table of the header alone; the check then holds the DEF's count of hold* cells
  # against it, and it is 0 only where the layout has none.
  if {![llength $hold_cells]} {
    puts "Hold trace: no hold cells (hold*) in $::env(DATABASE)"
  }
}
set hold_cells [lsort -dictionary $hold_cells]
set hold_set [dict create]
foreach name $hold_cells {
  dict set hold_set $name 1
}

proc is_macro {cell} {
  set inst [$::block findInst [get_full_name $cell]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Cell that drives the net of a clock pin
proc clock_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $other]]
    }
  }
  return "port"
}

# Clock pin of the register behind a startpoint; SRAMs have two, of which the one with a clock arrival counts
proc launch_clock_pin {start scene} {
  if {[get_property $start is_clock]} {
    return $start
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
    if {![catch {clock_arrival $pin $scene}]} {
      return $pin
    }
  }
  error "no clock arrival at the register of [get_full_name $start] in $scene"
}

# Delay of each hold cell on a path, from its input to its output
proc hold_delays {end} {
  set delays {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [regexp {^(.+)/[^/]+$} $name -> cell]
        && [dict exists $::hold_set $cell] && [get_property $pin direction] eq "output"} {
      dict set delays $cell [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  return $delays
}

# Cause of a hold cell, from the worst path through it
proc cause {start_cell start_port end_cell end_pin start_macro end_macro} {
  if {[regexp {/SCD$} $end_pin] || [string match scan_out* $end_pin]} {
    return "scan shift"
  }
  if {$end_macro} {
    return "SRAM inputs"
  }
  if {$start_port && [string match sb_* $start_cell]} {
    return "sb_* link registers"
  }
  if {[string match u_engine.u_polyphase.* $end_cell] && ($start_macro || [regexp {^u_(hist|tap)_ram} $start_cell])} {
    return "polyphase read data"
  }
  return "others"
}

set out_dir [file normalize $out_dir]
set table [open $out_dir/hold_buffers.csv w]
puts $table [join [concat hold_cell master mode [lmap mode $modes {string cat endpoints_ $mode}] \
  [lmap mode $modes {string cat slack_ $mode _ns}] startpoint launch_cell launch_leaf launch_clock_ns endpoint capture_cell \
  capture_leaf capture_clock_ns skew_ns arrival_ns required_ns slack_ns own_delay_ns slack_without_own_ns \
  hold_cells_on_path hold_delay_on_path_ns slack_without_hold_cells_ns group] ,]
set groups [dict create]
foreach name $hold_cells {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]

  # Worst hold path through the cell in each mode
  set worst ""
  set counts {}
  set slacks {}
  foreach mode $modes {
    set ends [find_timing_paths -through $output -path_delay min -scenes ${mode}_$corner -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    lappend counts [llength $ends]
    set mode_worst ""
    foreach end $ends {
      if {$mode_worst eq "" || [get_property $end slack] < [get_property $mode_worst slack]} {
        set mode_worst $end
      }
    }
    if {$mode_worst eq ""} {
      lappend slacks ""
      continue
    }
    lappend slacks [format %.4f [get_property $mode_worst slack]]
    if {$worst eq "" || [get_property $mode_worst slack] < [get_property $worst slack]} {
      set worst $mode_worst
      set worst_mode $mode
    }
  }
  if {$worst eq ""} {
    error "no timed hold path through $name in any mode"
  }
  set scene ${worst_mode}_$corner

  # Launch and capture registers, the cells that drive their clock pins, and their clock arrivals
  set start [get_property $worst startpoint]
  set start_port [get_property $start is_port]
  if {$start_port} {
    set launch_cell [get_full_name $start]
    set launch_leaf ""
    set launch_clock ""
    set start_macro 0
  } else {
    set launch_cell [get_full_name [get_cells -of_objects $start]]
    set launch_pin [launch_clock_pin $start $scene]
    set launch_leaf [clock_driver $launch_pin]
    set launch_clock [clock_arrival $launch_pin $scene]
    set start_macro [is_macro [get_cells -of_objects $start]]
  }
  set end_pin [get_property $worst endpoint]
  set end_port [get_property $end_pin is_port]
  set capture_pin [get_property $worst endpoint_clock_pin]
  if {$end_port} {
    set capture_cell [get_full_name $end_pin]
    set end_macro 0
  } else {
    set capture_cell [get_full_name [get_cells -of_objects $end_pin]]
    set end_macro [is_macro [get_cells -of_objects $end_pin]]
  }
  if {$capture_pin eq "" || $capture_pin eq "NULL"} {
    set capture_leaf ""
    set capture_clock ""
  } else {
    set capture_leaf [clock_driver $capture_pin]
    set capture_clock [clock_arrival $capture_pin $scene]
  }
  set skew [expr {$launch_clock ne "" && $capture_clock ne "" ? $capture_clock - $launch_clock : ""}]

  # Slack less the delay of this cell, and of every hold cell on the path; the wires stay as they are
  set slack [get_property $worst slack]
  set delays [hold_delays $worst]
  if {![dict exists $delays $name]} {
    error "the worst path through $name does not show its delay"
  }
  set own [dict get $delays $name]
  set all 0.0
  foreach delay [dict values $delays] {
    set all [expr {$all + $delay}]
  }
  set group [cause $launch_cell $start_port $capture_cell [get_full_name $end_pin] $start_macro $end_macro]

  set fields [list $name [get_property $cell ref_name] $worst_mode {*}$counts {*}$slacks [get_full_name $start] \
    $launch_cell $launch_leaf [expr {$launch_clock eq "" ? "" : [format %.4f $launch_clock]}] [get_full_name $end_pin] \
    $capture_cell $capture_leaf [expr {$capture_clock eq "" ? "" : [format %.4f $capture_clock]}] \
    [expr {$skew eq "" ? "" : [format %.4f $skew]}] [format %.4f [get_property $worst arrival]] \
    [format %.4f [get_property $worst required]] [format %.4f $slack] [format %.4f $own] [format %.4f [expr {$slack - $own}]] \
    [dict size $delays] [format %.4f $all] [format %.4f [expr {$slack - $all}]] $group]
  puts $table [join $fields ,]

  dict lappend groups $group [list $skew $slack $own [expr {$slack - $all}] $launch_cell $capture_cell $capture_clock]
}
close $table

# Summary by cause
proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [format %.3f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

set summary [open $out_dir/hold_groups.csv w]
puts $summary [join {group hold_cells mean_capture_clock_ns mean_skew_ns mean_slack_ns mean_own_delay_ns
  mean_slack_without_hold_cells_ns min_slack_without_hold_cells_ns launch_registers capture_registers} ,]
set layout "%-22s %6s %8s %8s %8s %8s %8s %8s %7s %7s"
puts "Hold trace at the $corner corner, times in ns"
puts [format $layout group cells capture skew slack own without worst launch capture]
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  set without [lmap row $rows {lindex $row 3}]
  set launches [llength [lsort -unique [lmap row $rows {lindex $row 4}]]]
  set captures [llength [lsort -unique [lmap row $rows {lindex $row 5}]]]
  set line [list $group [llength $rows] [mean [lmap row $rows {lindex $row 6}]] [mean [lmap row $rows {lindex $row 0}]] \
    [mean [lmap row $rows {lindex $row 1}]] [mean [lmap row $rows {lindex $row 2}]] [mean $without] \
    [format %.3f [tcl::mathfunc::min {*}$without]] $launches $captures]
  puts $summary [join $line ,]
  puts [format $layout {*}$line]
}
close $summary
puts "Hold trace: [llength $hold_cells] hold cells, written to $out_dir/hold_buffers.csv and $out_dir/hold_groups.csv"
