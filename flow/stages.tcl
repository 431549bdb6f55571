# Corners, modes, measurements and figures shared by the stages from the clock tree on

set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set modes {func shift mbist}
set corners {slow fast}

# Settings of the later stages
set hold_margin 0.03
set sram_hold_margin 0.1
set sdc_hold_uncertainty 0.05
set setup_margin 0.05
# Sign-off extracts with 11% more resistance and capacitance at the slow corner, so repairs keep 15% under the
# slow library's 2.507 ns limit on slew.
set flow_slew_limit 2.13
set cluster_size 8
set tree_skew 0.15
# Clock-pin slew at the slow corner; sign-off allows 150 ps at the typical corner, about 0.8 times the slow one
set sink_slew 0.15
set sram_root_buffer sg13g2_buf_8
set lead_buffer sg13g2_buf_4
set sram_lead 0.8
set sram_lead_tolerance 0.05
# 0.4 ns at the fast corner after routing; routing took 0.03 ns of the tree's lead on the closure layout
set sram_fast_lead 0.45
set port_skew_limit 0.1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc corner_libraries {corner} {
  if {$corner eq "slow"} {
    set files [list $::cell_lib]
    foreach master $::sram_masters {
      lappend files $::sram_dir/lib/${master}_$::slow_corner.lib
    }
  } else {
    set files [list $::platform_dir/lib/sg13g2_stdcell_$::fast_corner.lib]
    foreach master $::sram_masters {
      lappend files $::sram_dir/lib/${master}_$::sram_fast_corner.lib
    }
  }
  return $files
}

# LEFs, and Liberty of both corners
proc read_corner_views {} {
  foreach lef [list $::tech_lef $::cell_lef] {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  foreach corner $::corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

# Each mode's SDC at both corners. Once the tree stands, port delays follow its mean arrival, so every stage after it
# reads the SDCs with clock_tree_built set.
proc read_modes {{after_tree 0}} {
  set ::clock_tree_built $after_tree
  set files [dict create func [required_env SDC] shift [required_env SDC_SHIFT] mbist [required_env SDC_MBIST]]
  set scenes [get_scenes *]
  foreach mode $::modes {
    read_sdc -mode $mode [dict get $files $mode]
  }
  foreach mode $::modes {
    foreach corner $::corners {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $::flow_slew_limit [current_design]
  }
  set_mode func
  if {$after_tree} {
    set_propagated_clock [all_clocks]
    sram_margins
  }
  set_scene func_slow
}

# SRAM inputs get more hold margin than the rest, because their hold window is wide and moves with the clock pin's slew.
proc sram_margins {} {
  foreach mode $::modes {
    set_mode $mode
    set pins [get_pins -of_objects [sram_cells] -filter "is_clock == 1"]
    if {[llength $pins] != 2 * [llength [sram_cells]]} {
      error "found [llength $pins] SRAM clock pins for [llength [sram_cells]] SRAMs"
    }
    set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $pins
  }
  set_mode func
}

proc sram_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [get_cells $names]
}

# Extracted parasitics of the routed wires, read back through SPEF so that timing uses them
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_spef $::out_dir/$name.spef
}

# Tracks over the global router's adjusted capacity, summed from its congestion report
proc route_overflow {report} {
  set file [open $report]
  set total 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
    incr total $tracks
  }
  close $file
  return $total
}

# Router's check of the whole layout; returns the number of violations
proc router_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Clock arrival at a pin, midway between early and late, at one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the flops of a clock; macros and clock gates are no sinks of the register tree
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match *slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Flops that a timed port reaches or is reached from, by instance name
proc port_registers {} {
  set inputs [get_ports {sb_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
  set outputs [get_ports {sb_ready out_* reg_ack reg_rdata* scan_out* mbist_done mbist_fail}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $names]
}

# Mean arrival at the flops of a clock, and the worst offset from it of those on port paths, at one scene
proc port_offset {clock scene} {
  set ports [port_registers]
  set sum 0.0
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    set arrival [clock_arrival $pin $scene]
    set sum [expr {$sum + $arrival}]
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set worst 0.0
  foreach name $ports {
    if {[dict exists $arrivals $name]} {
      set offset [expr {[dict get $arrivals $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  set values [dict values $arrivals]
  return [list $mean $worst [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

proc design_areas {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Worst setup and hold slack, and their totals, over every mode and corner; extra is a list of name value pairs
proc write_figures {stage {extra {}}} {
  lassign [design_areas] cells cell_area utilization
  set figures [list cells $cells cell_area_um2 $cell_area utilization_pct $utilization]
  set worst_setup 1e9
  set worst_hold 1e9
  set setup_total 0.0
  set hold_total 0.0
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set setup [sta::worst_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      lappend figures setup_wns_${scene}_ns $setup hold_wns_${scene}_ns $hold
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  set figures [concat [list setup_wns_ns $worst_setup setup_tns_ns $setup_total hold_wns_ns $worst_hold hold_tns_ns $hold_total] $figures $extra]

  set file [open $::out_dir/${stage}_figures.txt w]
  foreach {name value} $figures {
    set line [format "%-28s %.3f" $name $value]
    puts $file $line
    puts "[string totitle $stage]: $line"
  }
  close $file
}

# test_mode is constant in every mode, so the timer gives its tree no slew and the repairs leave it alone, while
# sign-off holds every net to the slew limit. Repairs and limit counts therefore free it for a moment, and then put
# back each mode's value. scan_en needs no such step, since shift times it as an input.
set test_input_values {func {scan_en 0 test_mode 0} shift {test_mode 1} mbist {scan_en 0 test_mode 0}}

proc free_test_inputs {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set_mode func
  set_scene func_slow
}

proc hold_test_inputs {} {
  foreach mode $::modes {
    set_mode $mode
    dict for {port value} [dict get $::test_input_values $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
  set_scene func_slow
}

proc repair_design_all_nets {} {
  free_test_inputs
  repair_design
  hold_test_inputs
}

proc limit_violations {} {
  free_test_inputs
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  hold_test_inputs
  return $count
}
