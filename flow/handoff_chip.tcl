# The top's timing view of one corner linked at chip level, for corner and views set by the caller

set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $views/pna_top_$corner.lib

# A chip that holds the top alone, each of its ports on a chip port of the
# same name, declared as in the top's netlist
set netlist [open $views/pna_top.v]
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {[string match "*endmodule*" $line]} break
}
close $netlist
set chip_file $views/chip_$corner.v
set chip [open $chip_file w]
puts $chip "module chip ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
puts $chip [join $declarations \n]
puts $chip "  pna_top u_top ([join $connections {, }]);"
puts $chip "endmodule"
close $chip
read_verilog $chip_file
link_design chip
file delete $chip_file
