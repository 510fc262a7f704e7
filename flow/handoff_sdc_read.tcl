# One hand-off SDC read in a fresh sta session on the level's own hand-off files, for flow/handoff_sdc.py

set level $::env(LEVEL)
set views $::env(VIEWS)
set sdc $::env(SDC)
source [file join [file dirname [info script]] handoff_budgets.tcl]

foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$::env(CORNER).spef

# The file may source only what lies beside it, so that a file outside the
# hand-off, such as sign-off's own sdc.tcl on this machine, is never found
rename source handoff_source
proc source {args} {
  global sdc
  set file [file normalize [lindex $args end]]
  if {[file dirname $file] ne [file dirname [file normalize $sdc]]} {
    error "sources $file, which is not part of the hand-off"
  }
  uplevel 1 [list handoff_source {*}$args]
}
puts "SDC BEGIN $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "SDC ERROR: $message"
}
puts "SDC END"
rename source {}
rename handoff_source source

foreach line [port_budget_lines] {
  puts "budget $line"
}
puts "SESSION DONE"
