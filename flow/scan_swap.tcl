# Scan flops in place of plain ones, with SCE on scan_en; SCD stays open until the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no net scan_en"
}

set swapped 0
set kept_inverted 0
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_name]} {
    continue
  }
  set new_name [dict get $scan_twins $old_name]
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    set new_name $scan_cell_with_qn
    incr kept_inverted
  }

  # A new instance under the old name, because swapMaster refuses cells with other pin counts
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $new_name] $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$new_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Any flop that is left without a scan input has no twin in the table
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && ![string match *lgcp* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is a flop with no scan twin"
  }
}

puts "Scan swap: $swapped flops now scan flops, $kept_inverted of them $scan_cell_with_qn for a used Q_N"
