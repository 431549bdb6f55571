# Link registers of sb_* and out_* beside their pins, legal and FIRM before global placement

# Flops that a port reaches through buffers and inverters alone
proc link_flops {bterm} {
  set flops {}
  set seen {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set inward [expr {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]}]
        set outward [expr {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {$inward || $outward} {
          lappend flops $inst
        }
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne $net && ([$other isInputSignal] || [$other isOutputSignal])} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $flops
}

# Each flop goes into the row of its pin, packed from the core edge inwards
set core [$block getCoreArea]
set row_step [dbu $row_height]
set row_fill [dict create]
set placed_links {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(sb_|out_)} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_step}]
  set west [expr {[$box xMax] <= [$core xMin]}]
  foreach inst [link_flops $bterm] {
    if {[$inst getName] in $placed_links} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set fill [expr {[dict exists $row_fill $row] ? [dict get $row_fill $row] : 0}]
    set x [expr {$west ? [$core xMin] + $fill : [$core xMax] - $fill - $width}]
    dict set row_fill $row [expr {$fill + $width}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_step}]
    $inst setPlacementStatus FIRM
    lappend placed_links [$inst getName]
  }
}
puts "Place: [llength $placed_links] link registers beside their pins"
