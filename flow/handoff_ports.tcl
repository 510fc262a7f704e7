# The top's timing view at one corner, timed at chip level against the port budgets

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
source [file join [file dirname [info script]] handoff_chip.tcl]

# The committed functional constraints. With no register at chip level,
# at_mean_arrival counts every budget from the clock edge at the port, so
# the report below moves each slack by the reference register's arrival that
# the top's own session measured at this corner. As in sign-off, setup counts
# from its late arrival and hold from its early one, at inputs and outputs.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set arrival_file [open $views/pna_top_clock_arrival_$corner.txt]
gets $arrival_file
while {[gets $arrival_file line] >= 0} {
  lassign $line - clock - early late
  set arrival($clock,early) $early
  set arrival($clock,late) $late
}
close $arrival_file

set report [open $views/pna_top_ports_$corner.txt w]
puts $report [format "%-12s %-8s %-6s %-6s %10s %10s  %s" group clock check side raw_ns budget_ns endpoint]
foreach {group clock direction pattern} {
  adc clk_smp in {adc*}
  res_ready clk_smp in {res_ready}
  res_out clk_smp out {res_data* res_valid res_last}
  ahb_in clk_fab in {ahb_h*}
  ahb_out clk_fab out {ahb_h*}
  scan_in clk_smp in {scan_in*}
  scan_out clk_smp out {scan_out*}
} {
  set ports [get_ports $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  foreach {check side} {setup max hold min} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report [format "%-12s %-8s %-6s %-6s %10s %10s  %s" $group $clock $check $direction - - "no path"]
      continue
    }
    set raw [get_property $path slack]
    # An input launched, or an output captured, at the reference register's arrival rather than at the port's edge
    set reference $arrival($clock,[expr {$check eq "setup" ? "late" : "early"}])
    set shift [expr {($direction eq "in") == ($check eq "setup") ? -$reference : $reference}]
    puts $report [format "%-12s %-8s %-6s %-6s %10.3f %10.3f  %s" $group $clock $check $direction $raw [expr {$raw + $shift}] \
      [get_full_name [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]]
  }
}
close $report
