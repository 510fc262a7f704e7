# One level or the flat hierarchy in sta, one mode at one corner

foreach library $libraries {
  read_liberty $library
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Parasitics come before the constraints, because at_mean_arrival picks its
# reference register from the clock arrivals that the SDC is read against.
# Sign-off scales the nominal extraction by corner through the SPEF's
# capacitance unit, and so does this check.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set scaled {}
foreach {spef instance} $parasitics {
  if {![dict exists $scaled $spef]} {
    if {[exec grep -m1 {^\*C_UNIT} $spef] ne "*C_UNIT 1 PF"} {
      error "$spef does not give capacitance in 1 PF"
    }
    set copy [file join $out "parasitics_[dict size $scaled].spef"]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $cap_scale PF/" $spef > $copy
    dict set scaled $spef $copy
  }
  if {$instance eq ""} {
    read_spef [dict get $scaled $spef]
  } else {
    read_spef -path $instance [dict get $scaled $spef]
  }
}

# Every driver with loads must be annotated. Dummy clock loads and unused
# input ports have no loads and are listed by OpenSTA all the same. For a top
# without its SPEF, a scope of instances limits the check to the nets that
# stay inside one of them.
set annotation [file join $out annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set reading [open $annotation]
foreach line [split [read $reading] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set inside ""
  if {[llength $annotation_scope]} {
    if {![regexp {^([^/]+)/} $name -> inside] || $inside ni $annotation_scope} continue
  }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} continue
  set loaded 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf]} continue
    if {$inside ne "" && ![string match $inside/* [get_full_name $other]]} {
      set loaded 0
      break
    }
    if {[$other is_load]} {
      set loaded 1
    }
  }
  $connected finish
  if {$loaded} {
    lappend missing $name
  }
}
close $reading
puts "UNANNOTATED [llength $missing] [lrange $missing 0 9]"
if {[llength $missing] > 0} {
  error "[llength $missing] drivers without parasitics, first: [lrange $missing 0 4]"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Unclocked registers or missing clocks would hide paths from the slack figures
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  puts "CHECK_TIMING [lindex $problem 0] [llength [lrange $problem 1 end]] [lrange $problem 1 5]"
}
puts "CHECK_TIMING_GROUPS [llength $problems]"
