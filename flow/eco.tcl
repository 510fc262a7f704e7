# Timing ECO on the routed database: repair against extracted parasitics at both
# corners, then reroute only the nets whose pins were added, resized or moved

source $::env(FLOW_DIR)/load.tcl

# The routed database and its extraction, by default the route stage's; a
# level that runs the ECO twice names each round's input and output
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
read_db $build/$eco_in.odb
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
set block [ord::get_db_block]

# Parasitics before constraints, as in sign-off: the port budgets' reference
# register is the one nearest the mean clock arrival with the wires loaded
read_corner_parasitics $build/$eco_in.spef
set ::clock_tree_built 1
read_constraints $settings(sdc_func)
set_propagated_clock [all_clocks]
report_stage_timing $build/reports/${eco_out}_before_timing.txt

# Cells and connections as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair, with fill cells out of the way
remove_fillers
global_route -start_incremental
set_dont_use $settings(dont_use)

# A level may give a buffer of its own to each macro input whose slew at the
# slow corner exceeds settings(eco_macro_pin_slew) ns. The SRAMs' input limits
# are 0.595, 0.476 and 0.38 ns at the slow, typical and fast corners, and
# after T15's ECO 27 of their pins, on data nets shared by both SRAMs of a
# pair and on two clock leaves, came out up to 1.03 ns at the slow corner.
if {[info exists settings(eco_macro_pin_slew)]} {
  # Every pin is judged on the extraction before any buffer goes in. Judged
  # one at a time, a pin whose net had just been given a buffer for another
  # SRAM read the new net's estimate: in T37 a write-data pin read 0.453 ns
  # on the extraction, was passed over after its neighbour's buffer, and
  # came out at 0.604 ns against 0.595 once the net was rerouted.
  set over {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $settings(kit_macros)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $settings(eco_macro_pin_slew)} continue
      lappend over [list $pin $iterm]
    }
  }
  set macro_pins 0
  foreach entry $over {
    lassign $entry pin iterm
    lassign [$iterm getAvgXY] found x y
    set micron [$block getDbUnitsPerMicron]
    set clock [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
    insert_buffer -buffer_cell [expr {$clock ? $settings(cts_split_buffer) : $settings(eco_macro_pin_buffer)}] \
      -load_pins $pin -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_macro_pin_$macro_pins
    if {$clock} {
      [$iterm getNet] setSigType CLOCK
    }
    incr macro_pins
  }
  puts "eco: $macro_pins macro inputs over [format %.3f $settings(eco_macro_pin_slew)] ns buffered"
}
# A level may give each tied pin a tie cell of its own (settings
# eco_tie_fanout). Synthesis leaves one tie-high cell for each module, and at
# the top one drove the reset pins of 1,665 flops across the spine, with a
# slew of 38 ns at sign-off (run T10).
if {[info exists settings(eco_tie_fanout)] && $settings(eco_tie_fanout)} {
  repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]
  repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
}
# A level may end with a round of hold repair alone (settings eco_hold_round:
# the stage that round writes, then its hold margin in ns), on the previous
# round's extraction. At the top, one scan path missed hold at the fast
# corner by 0.001 ns after the second round, whose repair had aimed at
# 0.1 ns on its own estimate of the new cells' wires (run T23).
set hold_margin $settings(eco_hold_margin)
set hold_round [expr {[info exists settings(eco_hold_round)] && [lindex $settings(eco_hold_round) 0] eq $eco_out}]
if {$hold_round} {
  set hold_margin [lindex $settings(eco_hold_round) 1]
} else {
  # Sizing and cloning only: rebuffering a routed net stopped on reset-tree nets
  # whose guides no longer reach every pin (RSZ-0074). Buffer removal stays
  # off as well: on a routed top it stopped with signal 11 in the resizer
  # (run T22).
  repair_timing -setup -repair_tns 100 -setup_margin $settings(eco_setup_margin) -skip_buffer_removal -skip_buffering
}
# A level may give a buffer of its own to each weak gate on a failing setup
# path whose output slew exceeds settings(eco_driver_slew) ns at the slow
# corner (settings eco_driver_buffer). Sizing cannot help a gate with no
# stronger twin, and rebuffering a routed net fails (RSZ-0075): at the top an
# a22oi_1 drove the start of a repeater chain round the SRAM column at 0.59 ns
# of slew, and the path stayed 0.13 ns short after two rounds (run T28).
if {[info exists settings(eco_driver_slew)]} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} continue
      if {[get_property $pin slew_max] > $settings(eco_driver_slew)} {
        dict set drivers [get_full_name $pin] [list $pin $iterm]
      }
    }
  }
  set count 0
  dict for {name driver} $drivers {
    lassign $driver pin iterm
    lassign [$iterm getAvgXY] found x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $settings(eco_driver_buffer) -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_driver_$count
    puts "eco: $name buffered, [format %.3f [get_property $pin slew_max]] ns of slew on a failing path"
    incr count
  }
  puts "eco: $count weak drivers on failing setup paths buffered"

  # The hold round sizes for setup once more behind the new buffers, since it
  # has no setup repair of its own: in T35 the last round's buffer on the
  # a22oi_1 before lower_carry_reg left that path 0.101 ns short
  if {$hold_round && $count} {
    repair_timing -setup -repair_tns 100 -setup_margin $settings(eco_setup_margin) -skip_buffer_removal -skip_buffering
  }
}
# SRAM inputs get extra hold margin in repair alone, for the clock-pin and wire differences the estimate misses
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $settings(kit_macros)} continue
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set_clock_uncertainty -hold [expr {0.05 + $settings(sram_hold_margin)}] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
# A level may keep setup slack on the paths that hold repair lengthens
# (settings eco_hold_setup_margin): the new delay cells' nets have no wires
# yet, and at the top the routed delay cells took setup from the repair's
# -0.027 ns to -0.245 ns (run T10).
set hold_setup_margin [expr {[info exists settings(eco_hold_setup_margin)] ? [list -setup_margin $settings(eco_hold_setup_margin)] : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin
# A level may repair hold in its shift clock's domain as well (settings
# eco_shift_clock: port, period, hold uncertainty and the functional clocks it
# excludes). The flow's constraints are the functional mode's, where paths
# between the two trees are crossings; in shift mode one clock drives both
# trees, and at the top the AHB handshake's response word missed hold there
# by 1.01 ns on 85 paths (run T12). The shift clock joins the functional
# constraints for this repair alone, exclusive of the functional clocks.
if {[info exists settings(eco_shift_clock)]} {
  lassign $settings(eco_shift_clock) port period uncertainty functional
  unset_case_analysis [get_ports $port]
  create_clock -name eco_shift -period $period [get_ports $port]
  set_propagated_clock [get_clocks eco_shift]
  set_clock_uncertainty -hold $uncertainty [get_clocks eco_shift]
  set_clock_groups -physically_exclusive -group [get_clocks eco_shift] -group [get_clocks $functional]
  # And the ports' hold in shift mode, from the shift clock's mean register
  # arrival with no delay (settings eco_shift_ports: inputs, then outputs).
  # Without them, shift-mode hold from the AHB inputs missed by 0.054 ns at
  # the fast corner on 34 endpoints (run T15).
  if {[info exists settings(eco_shift_ports)]} {
    source /opt/signoff/sdc.tcl
    set tester [at_mean_arrival eco_shift]
    lassign $settings(eco_shift_ports) inputs outputs
    set_input_delay {*}$tester -min 0.0 -add_delay [get_ports $inputs -filter "direction == input"]
    set_output_delay {*}$tester -min 0.0 -add_delay [get_ports $outputs -filter "direction == output"]
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin
}
global_connect
# A level may hold every cell that the repair left as it was in place, so that
# only new and resized cells move and fewer routed nets are touched (settings
# eco_lock_unchanged). At the top, 5,777 nets were routed again and setup fell
# from the repair's 0.000 ns to -0.461 ns (run T12).
set locked {}
if {[info exists settings(eco_lock_unchanged)] && $settings(eco_lock_unchanged)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells held in place"
}
# Where the held cells leave a new cell no site within reach, every cell is
# freed and the legaliser runs again: at the top, 13 hold buffers of the
# octave's third round found no site in the full pair channels (run T25)
if {[catch {detailed_placement} message]} {
  puts "eco: legalisation with held cells failed ($message); every cell freed"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell, or whose pins changed, are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# The router cannot read back some of its own patches on macro pins (DRT-1010), so those nets are routed again too
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
# With congestion allowed as in the route stage, so that the detailed router
# takes the guides of a level whose global route left overflow (DRT-0352)
global_route -end_incremental -congestion_report_file $build/reports/congestion_${eco_out}.rpt -allow_congestion
lassign [route_until_clean $eco_out] violations antennas
puts "eco: $violations routing and $antennas antenna violations"

remove_fillers
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose
save_stage $eco_out
if {$violations > 0 || $antennas > 0} {
  stop_flow "the ECO route left $violations routing and $antennas antenna violations"
}
