# Worst slack of each port group in a flat session, as flow/handoff_ports.tcl groups them
set report [open [file join $out ports.txt] w]
foreach {group direction pattern} {
  adc in {adc*}
  res_ready in {res_ready}
  res_out out {res_data* res_valid res_last}
  ahb_in in {ahb_h*}
  ahb_out out {ahb_h*}
  scan_in in {scan_in*}
  scan_out out {scan_out*}
} {
  set ports [get_ports $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $check path $option the $group ports"
    }
    puts $report [format "%s %s %.3f" $group $check [get_property $path slack]]
  }
}
close $report
