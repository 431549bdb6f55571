# Clock arrivals of a sfb layout at one corner and mode, run by clock_report

source [file join [file dirname [info script]] .. flow settings.tcl]

array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner $::env(CORNER)
set mode $::env(MODE)

# Views and layout
foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_def $::env(DEF)

# Parasitics
# A flat layout's SPEF may name its hierarchy divider as something other than '/', which the reader must be told.
if {$::env(SPEF) eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement"
} else {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
sta::find_timing

# Cells and macros over the core, fill and decap aside
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set units [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "UTILIZATION %.2f cells %.0f macros %.0f core %.0f" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register sinks of each clock, with the SRAMs apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set sram_arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      puts "UNTIMED $name [get_full_name $pin]"
      continue
    }
    if {[get_property $cell ref_name] in $sram_masters} {
      lappend sram_arrivals $time
    } else {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    puts "CLOCK $name sinks 0"
    continue
  }
  set register_mean($name) [mean $arrivals]
  puts [format "CLOCK %s sinks %d insertion_mean %.4f insertion_max %.4f insertion_min %.4f skew %.4f" $name \
    [llength $arrivals] $register_mean($name) [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  if {[llength $sram_arrivals]} {
    set sram_mean [mean $sram_arrivals]
    puts [format "SRAM_LEAD %s %.4f srams %d sram_mean %.4f sram_min %.4f sram_max %.4f" $name \
      [expr {$register_mean($name) - $sram_mean}] [llength $sram_arrivals] $sram_mean \
      [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  }
}

# Registers at the link ports, traced through buffers and delay cells
proc is_flop {cell} {
  return [regexp {^sg13g2_s?df} [get_property $cell ref_name]]
}

proc capture_registers {port} {
  set found {}
  set nets [list [get_nets [get_full_name $port]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_flop $cell] && [get_property $pin lib_pin_name] eq "D"} {
        lappend found $cell
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $found
}

proc launch_register {port} {
  set net [get_nets [get_full_name $port]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[is_flop $cell]} {
      return $cell
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

if {[info exists register_mean(clk)]} {
  foreach {group ports} {
    sb_capture {sb_valid sb_data[*] sb_beam[*] sb_subband[*] sb_frame_start}
    sb_ready {sb_ready}
    out {out_valid out_data[*] out_beam[*]}
  } {
    foreach port [get_ports $ports] {
      if {[get_property $port direction] eq "input"} {
        set cells [capture_registers $port]
      } else {
        set cells [launch_register $port]
      }
      if {![llength $cells]} {
        puts "PORT_REGISTER $group [get_full_name $port] none"
      }
      foreach cell $cells {
        set time [arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
        puts [format "PORT_REGISTER %s %s %s %.4f %+.4f" $group [get_full_name $port] [get_full_name $cell] \
          $time [expr {$time - $register_mean(clk)}]]
      }
    }
  }
}

# The interrupt's port register of revision 1.1, against the mean of the reg_clk registers
if {[info exists register_mean(reg_clk)] && [llength [get_ports -quiet reg_irq]]} {
  set cells [launch_register [get_ports reg_irq]]
  if {![llength $cells]} {
    puts "IRQ_REGISTER none"
  }
  foreach cell $cells {
    set time [arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    puts [format "IRQ_REGISTER %s %.4f %+.4f" [get_full_name $cell] $time [expr {$time - $register_mean(reg_clk)}]]
  }
}

# Slew on the clock network against the SDC's clock-path limit, where it sets one
set limit ""
foreach sdc [glob $::env(SDC_DIR)/*.sdc] {
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
      set limit $value
    }
  }
  close $stream
}
# CLOCK_SLEW asks for the figures in every mode even where no SDC sets a limit.
if {$limit eq "" && ![info exists ::env(CLOCK_SLEW)]} {
  puts "CLOCK_SLEW none"
} else {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "CLOCK_SLEW limit %s pins %d worst %.4f at %s" [expr {$limit eq "" ? "none" : $limit}] $count $worst \
    $worst_pin]
}

# Clock pins of the registers, clock gates and SRAMs alone, where a clock of the mode reaches them
if {[info exists ::env(CLOCK_SLEW)]} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "CLOCK_PIN_SLEW pins %d worst %.4f at %s" $count $worst $worst_pin]
}
puts "DONE $corner $mode"
