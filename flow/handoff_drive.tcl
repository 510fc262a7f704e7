# The delay of sign-off's driver into each input pin of the top's view, as a
# chip-level timer computes it, taken back out of the view of one corner

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set environment [file join [file dirname $::env(SDC_FUNC)] environment.sdc]
source [file join [file dirname [info script]] handoff_chip.tcl]

create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}
set data_ports {}
foreach port [lmap input [all_inputs] {get_full_name $input}] {
  if {![dict exists $clock_ports $port]} {
    lappend data_ports $port
  }
}
set_input_delay 0.0 -clock clk_smp [get_ports $data_ports]

# Arrival at every input pin of the view less the edge at the chip port, in
# ns, as {port {edge {min early max late}}}
proc driver_delays {} {
  global clock_ports
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set delays {}
  foreach port [lmap input [all_inputs] {get_full_name $input}] {
    set pin [get_pins u_top/$port]
    foreach edge {rise fall} {
      set edge_time 0.0
      if {[dict exists $clock_ports $port]} {
        set edge_time [sta::time_sta_ui [[dict get $clock_ports $port] time $edge]]
      }
      foreach side {min max} {
        dict set delays $port $edge $side [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
      }
    }
  }
  return $delays
}

# Nominal delays for the delay arcs, and derated ones for the checks, which
# the top's session measured with the same derates
source $environment
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
set nominal [driver_delays]
source $environment
set derated [driver_delays]

puts "port edge nominal_ns early_ns late_ns"
dict for {port edges} $nominal {
  dict for {edge sides} $edges {
    puts [format "%s %s %.4f %.4f %.4f" $port $edge [dict get $sides max] \
            [dict get $derated $port $edge min] [dict get $derated $port $edge max]]
  }
}

# The chip-level timer adds the driver's delay at each pin again, so every
# check and every arc from a clock pin moves by it: a setup value by the
# late data and early clock delay, a hold value by the early data and late
# clock delay, and a delay arc by the clock pin's nominal delay
proc offset {pin related type table} {
  global nominal derated
  set edge [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
  switch -- $type {
    setup_rising {
      return [expr {[dict get $derated $related rise min] - [dict get $derated $pin $edge max]}]
    }
    hold_rising {
      return [expr {[dict get $derated $pin $edge min] - [dict get $derated $related rise max]}]
    }
    rising_edge -
    falling_edge {
      if {[string match *_transition $table]} {
        return 0.0
      }
      return [expr {-[dict get $nominal $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] max]}]
    }
    min_clock_tree_path -
    max_clock_tree_path {
      return [expr {-[dict get $nominal $pin $edge max]}]
    }
  }
  error "$pin: no driver offset for a $type arc"
}

# The library's comment marks a view that has been moved, so that it is
# never moved twice
set source $views/pna_top_$corner.lib
set marker "arcs and checks less the delay of sign-off's driver into each input pin"
set reading [open $source]
set writing [open $source.new w]
set moved 0
while {[gets $reading line] >= 0} {
  if {[regexp {^(\s*comment\s*:\s*)"(.*)";$} $line -> head comment]} {
    if {$comment eq $marker} {
      error "$source has been moved by the driver's delays already"
    }
    set line "$head\"$marker\";"
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\()(.*)(\);)$} $line -> head body tail]} {
    set shift [offset $pin $related $type $table]
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $body] {
      set values [lmap value [split [string trim $row \"] ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      lappend rows "\"[join $values {, }]\""
    }
    set line "$head[join $rows {, }]$tail"
    incr moved
  }
  puts $writing $line
}
close $reading
close $writing
file rename -force $source.new $source
puts "handoff_drive: $moved tables of $source moved by the driver's delays"
