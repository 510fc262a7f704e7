# One leaf clock buffer made late, for the check's fault run

proc slow_leaf_buffer {prefix delay} {
  foreach pin [all_registers -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $leaf ref_name]]} continue
    set name [get_full_name $leaf]
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] $delay

    # The buffer's own delay, midway between early and late, must now be the assigned one
    sta::worst_slack_cmd max
    set output [rising_edge_arrivals [get_pins $name/X]]
    set input [rising_edge_arrivals [get_pins $name/A]]
    set clock [lindex [dict keys $output] 0]
    if {$clock eq "" || ![dict exists $input $clock]} {
      error "the fault could not be placed: no clock arrival at $name"
    }
    set added [expr {[midway [dict get $output $clock]] - [midway [dict get $input $clock]]}]
    if {abs($added - $delay) > 0.01} {
      error "the fault could not be placed: $name adds [format %.3f $added] ns, not $delay ns"
    }
    puts [format "FAULT %s delay set to %s ns, measured %.3f ns" $name $delay $added]
    return
  }
  error "the fault could not be placed: no leaf clock buffer found under '$prefix'"
}

proc midway {sides} {
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}
