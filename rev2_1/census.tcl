# Re-timing census: every setup endpoint under a slack bound on a saved layout, with sign-off's parasitics of one
# corner, one mode and one corner in the session as sign-off times them. Each path is split into its clock arrivals,
# the common-path credit, cell and wire delay, logic depth and largest fanout; rev2_1/census.py groups the rows.
#
# Environment: DATABASE (.odb), CORNER (slow or fast), MODE, SDC, SPEF, REPORT (.tsv written), and optionally
# SLACK_BOUND (ns, default 0.14) and HOLD_BOUND (ns, default 0.14).

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stages.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach file [corner_libraries $::env(CORNER)] {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set slack_bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.14}]
set hold_bound [expr {[info exists ::env(HOLD_BOUND)] ? $::env(HOLD_BOUND) : 0.14}]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Loads on the net that a pin drives, from the database
proc pin_fanout {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Late clock arrival (ns) at the clock pin of the cell that drives a pin, or - for a port
proc clock_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return "-"
  }
  set instance [get_full_name [$pin instance]]
  foreach name {CLK A_CLK} {
    set clock_pin [get_pins -quiet "$instance/$name"]
    if {[llength $clock_pin]} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  return "-"
}

set report [open $::env(REPORT) w]
puts $report [join {check mode corner slack start end start_clock end_clock launch_latency launch_step capture_latency crpr
  clk_skew data_delay cell_delay wire_delay depth max_fanout} \t]
set counts {}
foreach {check side bound} [list setup max $slack_bound hold min $hold_bound] {
  set ends [find_timing_paths -path_delay $side -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  dict set counts $check [llength $ends]
  foreach end $ends {
    set points {}
    set arrivals {}
    foreach point [$end points] {
      lappend points [$point pin]
      lappend arrivals [$point arrival]
    }
    # Walk the data path: an arrival step into a cell's output is cell delay, into an input is wire delay.
    set cell 0.0
    set wire 0.0
    set depth 0
    set fanout 0
    set first_arrival [lindex $arrivals 0]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set pin [lindex $points $index]
      set step [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
      if {[sta::pin_direction $pin] eq "output"} {
        set cell [expr {$cell + $step}]
        incr depth
        set fanout [expr {max($fanout, [pin_fanout $pin])}]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set start [get_full_name [lindex $points 0]]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [$end target_clk]
    # The first point is the launching register's output, or a port at its input delay. A register's clock arrival is
    # read at its clock pin; the step from there to the first point is its clock-to-output delay.
    set launch_latency [clock_arrival [lindex $points 0]]
    set launch_step [expr {$launch_latency eq "-" ? $first_arrival : $first_arrival - $launch_latency * 1e-9}]
    set capture_latency [expr {[$end target_clk_delay]}]
    set data_delay [expr {[lindex $arrivals end] - $first_arrival}]
    puts $report [join [list $check $::env(MODE) $::env(CORNER) [ns [$end slack]] $start [get_full_name [$end endpoint]] \
      [expr {$launch_clock eq "NULL" || $launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "NULL" || $capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
      [expr {$launch_latency eq "-" ? "-" : [format %.4f $launch_latency]}] [ns $launch_step] [ns $capture_latency] \
      [ns [$end check_crpr]] [ns [$end clk_skew]] [ns $data_delay] [ns $cell] [ns $wire] \
      $depth $fanout] \t]
  }
}
close $report
puts "census: [dict get $counts setup] setup and [dict get $counts hold] hold endpoints under their bounds"
