# Cells of the ECO and the gates it removed, for the picture of the ECO's region
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / double($dbu)}]}]
}

# The removed gates, found by name in the start database
set out [open $::env(PICTURE_TSV) a]
if {[info exists ::env(PICTURE_REMOVED)]} {
  set patch [open $::env(PICTURE_REMOVED)]
  while {[gets $patch line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind ne "remove"} continue
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
      puts "eco_picture: $name is not in the start database"
      exit 1
    }
    puts $out "removed\t$name\t[join [box_um [$inst getBBox]] \t]"
  }
  close $patch
} else {
  puts $out "die\t-\t[join [box_um [$block getDieArea]] \t]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      puts $out "block\t$name\t[join [box_um [$inst getBBox]] \t]"
    } elseif {[string match eco_status_* $name] || $name eq $::env(PICTURE_REGISTER)} {
      puts $out "eco\t$name\t[join [box_um [$inst getBBox]] \t]"
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      puts $out "cell\t-\t[join [box_um [$inst getBBox]] \t]"
    }
  }
}
close $out
