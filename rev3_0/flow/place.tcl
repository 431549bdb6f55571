# Placement of revision 3.0: that of revision 2.0 with the link registers at the north and south pins

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views
read_db $out_dir/grid.odb
read_sdc [required_env SDC]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source_hook r30_place_start

source [file join $revision_3_0_flow link_registers.tcl]

# High-fanout nets stay out of the placer's buffering
set tree_nets {}
set tie_nets {}
if {$tree_fanout > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set loads 0
        break
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $tree_fanout} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend tie_nets [$net getName]
      } else {
        lappend tree_nets [$net getName]
      }
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts "Place: [llength $tree_nets] nets over $tree_fanout loads kept for trees and [llength $tie_nets] constant ones: [join [concat $tree_nets $tie_nets] { }]"
}
# Fences of the plan's units for global placement alone: the named registers of each unit are held to their box,
# and their logic follows them. The fences go once the cells stand, so that repair and the tree see none.
set fences {}
foreach {name pattern box} $unit_fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no cell matches $pattern for the fence $name"
  }
  lappend fences $group $region
  puts "Place: fence $name holds $members cells in $box"
}
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow $placer_buffering
foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach name [concat $tree_nets $tie_nets] {
  unset_dont_touch [get_nets $name]
}

source [file join $revision_2_0_flow scan_chains.tcl]
stitch_by_location $out_dir/scan_chains_place.txt
foreach name [lsort -unique [concat scan_en test_mode $tree_nets]] {
  buffer_tree [$block findNet $name]
}
foreach name $tie_nets {
  tie_groups [$block findNet $name]
}
puts "Place: $tie_count tie cells for [llength $tie_nets] constant nets"
puts "Place: $tree_count buffers in the trees of scan_en, test_mode and the kept nets"

# A buffer at every port that switches; inputs under case analysis get theirs by hand
# Output ports get the strong buffer that the chip's 20 fF load is specified with: the smallest one made the block's
# clock-to-output on reg_irq differ from its timing model by 2.3%, over the view check's 2%.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $port_buffer
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $loads {^sg13g2_buf_\d+$}]]} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
  }
}

# scan_en has a port buffer of its own, held through repair: in shift mode the repairs behind the tree otherwise
# hung a flop straight on the port
set scan_port_buffer [insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port]
set_dont_touch [get_full_name $scan_port_buffer]

# The buffers of the asynchronous inputs stay through later repairs
foreach port {mbist_mode rst_n reg_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

global_connect
estimate_parasitics -placement
start_inserted_table place
record_inserted place_design {
  repair_design
}
close_inserted_table
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/place_grid_$net.rpt
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
# The spare flops' clocks are tied until an ECO uses them, so their pins are the only ones allowed in the lists.
set problems {}
foreach line [split $setup_problems \n] {
  if {[regexp {^Warning: There (are|is) \d+ } $line]} {
    set header $line
  } elseif {![regexp {^\s+spare_c\d+_\w+/\w+$} $line]} {
    lappend problems $header $line
  }
}
if {[llength $problems]} {
  puts $setup_problems
  error "check_setup reports problems in the placed design: [lrange $problems 0 3]"
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/place_setup.rpt

lassign [design_areas] cells cell_area utilization
set figures [open $out_dir/place_figures.txt w]
foreach {name value} [list cells $cells cells_added [expr {[llength [$block getInsts]] - $cells_before}] \
    cell_area_um2 $cell_area utilization_pct $utilization \
    setup_wns_ns [sta::worst_slack -max] setup_tns_ns [sta::total_negative_slack -max]] {
  puts $figures [format "%-16s %.3f" $name $value]
  puts [format "Place: %-16s %.3f" $name $value]
}
close $figures

save_stage place
