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
    puts "FAULT $name delay set to $delay ns"
    return
  }
  error "no leaf clock buffer found under '$prefix'"
}
