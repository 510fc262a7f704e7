# A level's constraints of one mode at one corner for the hand-off, with each reference register named

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/handoff_budgets.tcl

set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
read_db $build/6_final.odb
read_spef $out/${level}_$corner.spef

# The committed constraints as sign-off reads them: one mode and one corner
# in the session, the tree built, so that at_mean_arrival names the register
# nearest the mean clock arrival at this corner
set ::clock_tree_built 1
set sdc $settings(sdc_$mode)
tee -variable sdc_log -quiet [list read_sdc $sdc]
puts $sdc_log
if {[regexp {(Warning|Error|WARNING|ERROR)[^\n]*} $sdc_log problem]} {
  stop_flow "constraint file $sdc: $problem"
}

# Reference register of each clock, with its early and late arrival
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set references {}
foreach entry [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $entry -> clock label
  if {[dict exists $references $clock] && [dict get $references $clock pin] ne $label} {
    stop_flow "$sdc: at_mean_arrival named two registers for $clock"
  }
  set arrival [reference_arrival $clock $::clock_arrival::chosen($entry)]
  dict set references $clock [dict create pin $label mean [mean_clock_arrival $clock] \
    early [dict get $arrival min] late [dict get $arrival max]]
}

# The budgets that this session applies, which the standalone reading of
# the written file must give again
file mkdir $build/handoff_sdc
set record [open $build/handoff_sdc/${mode}_$corner.txt w]
dict for {clock reference} $references {
  puts $record [format "reference %s %s %.6f %.6f %.6f" $clock [dict get $reference pin] \
    [dict get $reference mean] [dict get $reference early] [dict get $reference late]]
}
foreach line [port_budget_lines] {
  puts $record "budget $line"
}
close $record

# The hand-off file: the committed one with the environment written in,
# every at_mean_arrival replaced by the register that it named here, and
# each clock propagated, as sign-off times it
proc read_lines {file} {
  set reading [open $file]
  set lines [split [string trimright [read $reading] \n] \n]
  close $reading
  return $lines
}
set root "[pwd]/"
set source_name [string map [list $root ""] $sdc]
set written {}
set sources [list $source_name]
set words {}
foreach line [read_lines $sdc] {
  if {$line eq "source /opt/signoff/sdc.tcl"} continue
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> included]} {
    set included_lines [read_lines [file join [file dirname $sdc] $included]]
    lappend sources $included
    lappend written "# [string trimleft [lindex $included_lines 0] {# }], from [file join [file dirname $source_name] $included]"
    lappend written {*}[lrange $included_lines 1 end]
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      stop_flow "$sdc: at_mean_arrival named no register for $clock"
    }
    set reference [dict get $references $clock]
    if {![string match "*ns late)" [lindex $written end]]} {
      lappend written ""
    }
    lappend written "# $clock budgets count from [dict get $reference pin], the register nearest" \
      [format "# the mean arrival at this corner (mean %.3f ns, this register %.3f ns early and %.3f ns late)" \
        [dict get $reference mean] [dict get $reference early] [dict get $reference late]]
    dict set words $variable "-clock $clock -reference_pin \[get_pins {[dict get $reference pin]}\]"
    continue
  }
  dict for {variable replacement} $words {
    set line [string map [list "{*}\$$variable" $replacement] $line]
  }
  lappend written $line
  if {[regexp {^create_clock -name (\S+) } $line -> clock]} {
    lappend written "set_propagated_clock \[get_clocks $clock\]"
  }
}
foreach line $written {
  if {[string index [string trimleft $line] 0] eq "#"} continue
  if {[regexp {\$|at_mean_arrival|\msource\M|info script} $line]} {
    stop_flow "$sdc: the hand-off file would keep '$line'"
  }
}
set written [linsert $written 0 "# Written by make handoff (flow/handoff_sdc.tcl) from [join $sources { and }]\
  for the $corner corner, with the reference registers of [string map [list $root ""] $build/6_final.odb]"]
set writing [open $out/${mode}_$corner.sdc w]
puts $writing [join $written \n]
close $writing
puts "handoff_sdc: $out/${mode}_$corner.sdc with [dict size $references] reference registers and\
  [expr {[llength [read_lines $build/handoff_sdc/${mode}_$corner.txt]] - [dict size $references]}] port budgets"
