# Layout settings of revision 3.0, the netlist of revision 2.1 in a tall outline (doc/revision_3_0.rst), over those
# of revision 2.1. Floorplan, placement and the clock tree are revision 3.0's own; grid, routing and ECO run the
# scripts of the release and of revision 2.1, which read nothing of the outline.

source [file join [file dirname [info script]] .. .. rev2_1 flow settings.tcl]
set revision_3_0_flow [file normalize [file dirname [info script]]]
set revision_2_0_flow [file normalize [file join [file dirname [info script]] .. .. rev2_0 flow]]

# Outline: 1:1.6 with the long side north-south. The width is a multiple of 36 sites (17.28 um), so the taps at W/6
# and the strap pairs at W/36 sit on the site grid; the core is 475 whole rows; x margins of at least 10.08 um.
set die_width 1140.48
set die_height 1818.18
set core_margin_x 19.20
set core_margin_y 11.34
set utilization_bounds {52.0 54.0}

# Macro rows, south to north: row, orientation, wrappers west to east, first row of the macro (counted from the
# core's south edge), and x of the first macro from the core's west edge. R0 faces its pins south, MX north.
# Candidate A: the taps in R7 between history banks 3 and 7. Candidate B: the taps in R6 with banks 4 and 5,
# banks 3, 6 and 7 in R7.
set floorplan_candidate [expr {[info exists ::env(FLOORPLAN_CANDIDATE)] ? $::env(FLOORPLAN_CANDIDATE) : "B"}]
set macro_row_plans {
  A {
    R7 MX {u_hist_ram3 u_tap_ram u_hist_ram7} 0 0
    R6 MX {u_hist_ram4 u_hist_ram5 u_hist_ram6} 54 160.32
    R5 R0 {u_hist_ram0 u_hist_ram1 u_hist_ram2} 144 160.32
    R4 MX {u_mod_ram1} 181 160.32
    R3 R0 {u_mod_ram0} 323 160.32
    R2 MX {u_frame_ram0 u_frame_ram1} 360 160.32
    R1 R0 {u_map_ram0 u_map_ram1} top 0
  }
  B {
    R7 MX {u_hist_ram3 u_hist_ram6 u_hist_ram7} 0 0
    R6 MX {u_tap_ram u_hist_ram4 u_hist_ram5} 54 100.80
    R5 R0 {u_hist_ram0 u_hist_ram1 u_hist_ram2} 144 160.32
    R4 MX {u_mod_ram1} 181 160.32
    R3 R0 {u_mod_ram0} 323 160.32
    R2 MX {u_frame_ram0 u_frame_ram1} 360 160.32
    R1 R0 {u_map_ram0 u_map_ram1} top 0
  }
}
if {![dict exists $macro_row_plans $floorplan_candidate]} {
  error "no floorplan candidate $floorplan_candidate"
}
set macro_row_plan [dict get $macro_row_plans $floorplan_candidate]
set macro_gap 20.0
# Rows whose openings carry the nets between the bands: their channels are kept from the placer (soft blockages)
set crossed_rows {R2 R3 R4 R5 R6}

# Pins. North and south pins on Metal2 every fourth track, west pins on Metal3 every fifth track.
# North, west to east from sb_x0; south, west to east from out_x0; west, south to north with clk at clk_y.
set pin_layer_north_south Metal2
set pin_layer_west Metal3
set pin_pitch_north_south 1.92
set pin_pitch_west 2.10
set sb_x0 960.00
set out_x0 1000.32
set clk_y 908.88
proc pin_bits {bus width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}
set north_pins [concat sb_valid sb_ready sb_frame_start [pin_bits sb_beam 3] [pin_bits sb_subband 5] [pin_bits sb_data 16]]
set south_pins [concat out_valid [pin_bits out_beam 3] [pin_bits out_data 16]]
set west_pins [concat [pin_bits scan_in 8] [pin_bits scan_out 8] scan_en test_mode mbist_mode mbist_done mbist_fail \
  rst_n clk reg_rst_n reg_clk reg_req reg_write reg_ack reg_irq [pin_bits reg_addr 16] [pin_bits reg_wdata 32] \
  [pin_bits reg_rdata 32]]

# Unit fences for global placement (J3): the scheduler beside the input link in the east of band 1, the BIST
# controller in the west end of band 2 north of the register-port pins. Name, cell pattern, box (um).
set unit_fences [expr {[info exists ::env(UNIT_FENCES)] && !$::env(UNIT_FENCES) ? {} : {
  scheduler u_engine.u_scheduler.* {900.00 1560.00 1121.28 1675.88}
  bist u_mbist.* {19.20 1095.00 160.00 1222.28}
}}]

# Link registers beside their pins: rows packed from the edge inwards, this wide
set link_row_width 64.0

# Spare clusters: the pattern of revision 2.0's first cluster, placed by rev3_0/spare_plan.py so that every row
# lies within this Manhattan distance of a cluster's centre (the check's 150 um, less the pattern's spread)
set spare_pattern_table [file join $revision_dir spares.csv]
set spare_reach 143.0
set spare_clusters 52
