# Electrical and setup repair, detailed placement and the placed timing report

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_2_stitch.odb
read_constraints $settings(sdc_func)
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers)

# Slew, capacitance and fanout repair
estimate_parasitics -placement
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_design -max_wire_length 800
global_connect

# Legal rows
detailed_placement

# Setup repair with ideal clocks, then legal rows again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_supplies

# Timing at the slow corner: WNS and TNS per clock, then the worst paths
estimate_parasitics -placement
set report $build/reports/place_timing.txt
foreach side {max min} {
  array unset worst
  array unset total
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end_clock [get_property $path_end endpoint_clock]
    set clock [expr {$end_clock in {"" NULL} ? "max_delay" : [get_property $end_clock full_name]}]
    set slack [get_property $path_end slack]
    if {![info exists worst($clock)] || $slack < $worst($clock)} {
      set worst($clock) $slack
    }
    set total($clock) [expr {[info exists total($clock)] ? $total($clock) : 0.0}]
    if {$slack < 0} {
      set total($clock) [expr {$total($clock) + $slack}]
    }
  }
  foreach clock [lsort [array names worst]] {
    set line [format "%-4s %-9s WNS %8.3f ns  TNS %10.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst($clock) $total($clock)]
    puts $line
    lappend summary $line
  }
}
set file [open $report w]
puts $file [join $summary \n]
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_design_area >> $report

save_stage 3_place
