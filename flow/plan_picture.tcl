# Outline, blocks, standard cells and ports of a level, for its floorplan picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / double($dbu)}]}]
}

set out [open $::env(PICTURE_TSV) w]
puts $out "die\t-\t[join [box_um [$block getDieArea]] \t]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "block\t[$inst getName]\t[join [box_um [$inst getBBox]] \t]"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts $out "cell\t-\t[join [box_um [$inst getBBox]] \t]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port\t[$bterm getName]\t[join [box_um [$bterm getBBox]] \t]"
}
close $out
