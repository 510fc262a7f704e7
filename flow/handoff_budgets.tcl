# Port budgets and reference arrivals as the session applies them, for the
# hand-off scripts (flow/handoff.tcl, flow/handoff_sdc.tcl, flow/handoff_sdc.py)

# Early (min) and late (max) rising arrival of a clock at a register's clock
# pin, in the user's time unit
proc reference_arrival {clock pin} {
  set arrival {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        dict set arrival $side [sta::time_sta_ui $time]
      }
    }
  }
  if {[dict size $arrival] != 2} {
    stop_flow "no early and late arrival of $clock at [sta::get_full_name $pin]"
  }
  return $arrival
}

# Each port delay at its reference, as lines of port, clock, clock edge,
# side, edge and ns: the arrival that an input delay gives at its port, and
# the required time that an output delay gives there. With a reference pin,
# min counts from that register's early clock arrival and max from its late
# one.
proc port_budget_lines {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set budgets {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    # Supply ports of the database have no vertex
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    if {$vertex eq ""} continue
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          # Clock network tags carry "(clock prop)" and are no budget
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} continue
          if {[string match "*(clock *" [$path tag]]} continue
          if {$direction eq "input"} {
            set time [$path arrival]
            set worse [expr {$side eq "max" ? "max" : "min"}]
          } else {
            # An output without a delay has paths with an infinite required time
            set time [$path required]
            if {abs($time) > 1.0} continue
            set worse [expr {$side eq "max" ? "min" : "max"}]
          }
          set key [list $name $clock $clock_edge $side $edge]
          if {[dict exists $budgets $key]} {
            set time [tcl::mathfunc::$worse $time [dict get $budgets $key]]
          }
          dict set budgets $key $time
        }
        $paths finish
      }
    }
  }
  set lines {}
  foreach key [lsort [dict keys $budgets]] {
    lappend lines [format "%s %.6f" [join $key] [sta::time_sta_ui [dict get $budgets $key]]]
  }
  return $lines
}
