# Layout settings of revision 2.0, over those of the release

set release_flow [file normalize [file join [file dirname [info script]] .. .. flow]]
set revision_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $release_flow settings.tcl]
source [file join $release_flow stages.tcl]

# Outline, macros and pins of revision 1.3
set die_box {0 0 1814.40 1134.00}
set core_box {19.20 11.34 1795.20 1122.66}
set macro_table [file join $revision_dir macros.csv]
set pin_table [file join $revision_dir pins.csv]
set spare_table [file join $revision_dir spares.csv]
set spare_gap_table [file join $revision_dir spare_gaps.csv]

# Floorplan: synthesis buffers out, so that repair builds the trees by location
set remove_synthesis_buffers [expr {[info exists ::env(REMOVE_SYNTH_BUFFERS)] ? $::env(REMOVE_SYNTH_BUFFERS) : 0}]

# Placement
# The placer's own buffering is kept up to this overflow (1 keeps it all, 0 none)
set placer_buffering [expr {[info exists ::env(PLACER_BUFFERING)] ? $::env(PLACER_BUFFERING) : 0}]
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
set scan_tree_buffer [expr {[info exists ::env(SCAN_TREE_BUFFER)] ? $::env(SCAN_TREE_BUFFER) : "sg13g2_buf_1"}]
# Nets of more loads than this (scan_en, test_mode, the resets and the tie of the flops without one) are kept from
# the placer's own buffering and get trees by location after global placement.
set tree_fanout [expr {[info exists ::env(TREE_FANOUT)] ? $::env(TREE_FANOUT) : 32}]

# Clock tree
set tree_skew [expr {[info exists ::env(TREE_SKEW)] ? $::env(TREE_SKEW) : 0.15}]
set tree_buffers [expr {[info exists ::env(TREE_BUFFERS)] ? $::env(TREE_BUFFERS) : ""}]
set tree_diameter [expr {[info exists ::env(TREE_DIAMETER)] ? $::env(TREE_DIAMETER) : 0}]
set restitch_by_leaf [expr {[info exists ::env(RESTITCH)] ? $::env(RESTITCH) : 1}]

# Repair
# Slack over this margin after setup repair goes back into smaller cells (0 leaves the sizes as repair left them)
set recover_power [expr {[info exists ::env(RECOVER_POWER)] ? $::env(RECOVER_POWER) : 100}]
set recover_margin [expr {[info exists ::env(RECOVER_MARGIN)] ? $::env(RECOVER_MARGIN) : 0.45}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.05}]
# Options of setup repair
set setup_options [expr {[info exists ::env(SETUP_OPTIONS)] ? $::env(SETUP_OPTIONS) : ""}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.02}]
# Hold repair pads only the ends that miss the margin, and aims no further than it
set hold_options [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : "-hold_missed_only -hold_beyond 0"}]

# Decap before detailed routing, fill after it
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Rows of a CSV table written by scripts/layout_tables.py, as dicts
proc read_table {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] {#*}]
  close $file
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set values [split $line ,]
    if {[llength $values] != [llength $header]} {
      error "$path: '$line' has [llength $values] fields, the header [llength $header]"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    error "$path holds no rows"
  }
  return $rows
}

proc odb_orient {def_orient} {
  set orients {N R0 FS MX S R180 FN MY}
  if {![dict exists $orients $def_orient]} {
    error "unknown orientation $def_orient"
  }
  return [dict get $orients $def_orient]
}
