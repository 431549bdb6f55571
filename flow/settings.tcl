# Layout settings of sfb, by stage

# Inputs and outputs
set design sfb
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/layout"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out_dir

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set cell_lib $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set sram_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
}

# Floorplan
set target_utilization 53
set die_aspect 1.6
set die_aspect_tolerance 0.005
set core_margin_x 10.08
set core_margin_y 11.34
# Die width is a multiple of 36 sites, so the taps at W/6 and the strap pairs at W/36 sit on the site grid.
set die_width_step 17.28
# The spine rows stand further apart, since the traffic between the bands crosses between their macros
set macro_spacing {R1 40 R2 40 R3 40 R4 20}
set north_rows_west_inset 150
set south_rows_east_inset 50
# Five rows, so that the traffic that leaves the second gap of R2 can turn along the spine to a gap of R3
set spine_gap 18.9
set upper_band_share [expr {340.0 / 640.0}]
set macro_halo 10
set channel_width 50
# Strip along the east edge, over R3's height, kept free for the history write-back across the spine
set east_crossing_width 60

# Pins
set pin_layer_west_east Metal3
set pin_layer_south Metal2
# Four Metal2 tracks
set pin_pitch 1.92
set pin_corner_clearance 20

# Power grid
set rail_width 0.44
set top_strap_width 10.0
set top_strap_spacing 2.0
set band_strap_width 2.27
set band_strap_pitch [expr {12 * $row_height}]
# Cuts along a rail in each stack from Metal1 up to TopMetal1
set rail_stack_cuts 4
set macro_strap_width 3.0
set macro_strap_pitch 30.0
set macro_strap_offset 5.0
# Rails just outside the rows' halo still need room for their vias up
set sram_grid_halo 2.0
set tap_pin_length 10.0
set north_taps {VDD VSS VDD VSS VDD}
set south_taps {VSS VDD VSS VDD VSS}

# Placement
set signal_layers Metal2-Metal5
set place_density 0.60
set max_fanout 8
set tree_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_4

# Scan
set scan_cell sg13g2_sdfrbpq_1
set scan_cell_with_qn sg13g2_sdfrbp_1
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbp_2  sg13g2_sdfrbpq_1
}
set scan_chains_clk 7
set scan_chain_reg_clk 7

# Views of the kit's cells and SRAMs
proc read_views {} {
  foreach lef [list $::tech_lef $::cell_lef] {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_liberty $::cell_lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$::slow_corner.lib
  }
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# Tool hooks: a file NAME.tcl in the folder LAYOUT_HOOKS, if the make include gives one
proc source_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc required_env {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
  return $::env($name)
}
