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

# Clock edits on the routed tree, in one round of a level that names it
# (settings eco_clock_round: the stage that round writes).
proc clock_pin_arrival {name} {
  set pin [get_pins $name]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $rising {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  stop_flow "no clock arrival at $name at the slow corner"
}
# A buffer taken out of a clock net: its loads join its input's net
proc remove_clock_buffer {inst} {
  global block
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
if {[info exists settings(eco_clock_round)] && $settings(eco_clock_round) eq $eco_out} {
  source /opt/signoff/sdc.tcl
  # Split leaves far from their driver (settings eco_clock_reparent, um): a
  # part's buffer farther than that from the leaf's driver takes the
  # driver's own input, and a driver left without loads goes. Such parts had
  # a buffer more than other leaves and a long net before it: at the top
  # the stream's port registers came out 0.602 ns after the port registers'
  # mean (run T16).
  if {[info exists settings(eco_clock_reparent)]} {
    set reach [expr {$settings(eco_clock_reparent) * [$block getDbUnitsPerMicron]}]
    set moved 0
    set gone 0
    set parts {}
    foreach inst [$block getInsts] {
      if {[string match *_span_* [$inst getName]]} {
        lappend parts $inst
      }
    }
    foreach inst $parts {
      set input [$inst findITerm A]
      set driver [clock_driver [$input getNet]]
      if {$driver eq "" || [pin_distance $input $driver] <= $reach} continue
      set leaf_driver [$driver getInst]
      if {![string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} continue
      set parent [[$leaf_driver findITerm A] getNet]
      set parent_loads [llength [clock_loads $parent]]
      set driver_loads [llength [clock_loads [$input getNet]]]
      if {$parent_loads + ($driver_loads == 1 ? 0 : 1) > $settings(cts_cluster_size)} continue
      $input disconnect
      $input connect $parent
      incr moved
      if {$driver_loads == 1} {
        [$leaf_driver findITerm A] disconnect
        odb::dbNet_destroy [[$leaf_driver findITerm X] getNet]
        odb::dbInst_destroy $leaf_driver
        incr gone
      }
    }
    puts "eco: $moved split parts moved up to their leaf driver's input, $gone leaf drivers removed"
  }
  # Clock buffers that drive a load farther than settings eco_clock_upsize
  # (um, then the master) are resized to it. At the top the octave's gated
  # branch crossed 400 um from its gate's first buffer, a buf_8 at 426 fF
  # whose loads switched 0.66 ns later, and its registers were the latest of
  # clk_smp by 0.85 ns (run T16).
  if {[info exists settings(eco_clock_upsize)]} {
    lassign $settings(eco_clock_upsize) distance master
    set reach [expr {$distance * [$block getDbUnitsPerMicron]}]
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      if {[[[$driver getInst] getMaster] getName] eq $master} continue
      set far 0
      foreach load [clock_loads $net] {
        set far [expr {max($far, [pin_distance $load $driver])}]
      }
      if {$far > $reach} {
        replace_cell [[$driver getInst] getName] $master
        incr resized
      }
    }
    puts "eco: $resized clock buffers with loads beyond $distance um resized to $master"
  }
}
# Each block's clock pin to the arrival that the routed extraction asks for,
# in the round a level names (settings eco_block_target: the stage that
# round writes, then ns at the slow corner). It needs a round of its own
# after the clock edits, whose resized cells' nets lose their extracted
# wires: with them the tiles' pins read 1.99 ns where the extraction after
# the round gave 2.12 to 2.33 ns (run T17). A pin more than half the tree
# stage's nominal step (settings cts_chain_step) early gets chain buffers
# before it, one a step; one as late loses its own balance buffers (cts.tcl)
# in the same way. The tree stage aims at the latest pin's estimate, and the
# routed pins had come out 2.54 to 2.68 ns, which put the tiles' registers
# at 5.226 to 5.349 ns against 5.1 (run T16).
if {[info exists settings(eco_block_target)] && [lindex $settings(eco_block_target) 0] eq $eco_out} {
  source /opt/signoff/sdc.tcl
  set target [lindex $settings(eco_block_target) 1]
  set step $settings(cts_chain_step)
  foreach name $settings(cts_block_clock_pins) {
    set iterm [$block findITerm $name]
    set inst_name [[$iterm getInst] getName]
    set arrival [clock_pin_arrival $name]
    set count [expr {int(round(($target - $arrival) / $step))}]
    set changed 0
    if {$count > 0} {
      lassign [$iterm getAvgXY] found x y
      set micron [$block getDbUnitsPerMicron]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $settings(cts_chain_buffer) -load_pins [get_pins $name] \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name ${inst_name}_clock_eco_balance_$i
        [$iterm getNet] setSigType CLOCK
        incr changed
      }
    } else {
      while {$changed > $count} {
        set driver [clock_driver [$iterm getNet]]
        if {$driver eq "" || ![string match ${inst_name}_clock_balance_* [[$driver getInst] getName]]} break
        remove_clock_buffer [$driver getInst]
        incr changed -1
      }
    }
    puts [format "eco: %s clock arrival %.3f ns, %+d buffers for %.3f ns" $name $arrival $changed $target]
  }
}
# Register clock pins over a slew bound in the round a level names (settings
# eco_clock_slew: the stage that round writes, then ns at the slow corner):
# those of one net share a buffer at their centre. The tree stage's split of
# wide leaves passes over a leaf with one of the tree builder's dummy loads,
# and at the top six octave registers 600 um from their leaf's driver came
# out at 152.3 ps of clock slew at the typical corner against 150 (run T18).
if {[info exists settings(eco_clock_slew)] && [lindex $settings(eco_clock_slew) 0] eq $eco_out} {
  set bound [lindex $settings(eco_clock_slew) 1]
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bound} {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set index 0
  dict for {net_name pins} $slow_pins {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $settings(cts_split_buffer) -load_pins $pins \
      -location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]] \
      -buffer_name eco_clock_slew_$index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts "eco: $count clock pins on $net_name over [format %.3f $bound] ns behind eco_clock_slew_$index"
    incr index
  }
}
# A level may give a buffer of its own to each macro input whose slew at the
# slow corner exceeds settings(eco_macro_pin_slew) ns. The SRAMs' input limits
# are 0.595, 0.476 and 0.38 ns at the slow, typical and fast corners, and
# after T15's ECO 27 of their pins, on data nets shared by both SRAMs of a
# pair and on two clock leaves, came out up to 1.03 ns at the slow corner.
if {[info exists settings(eco_macro_pin_slew)]} {
  set macro_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $settings(kit_macros)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $settings(eco_macro_pin_slew)} continue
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
# Sizing and cloning only: rebuffering a routed net stopped on reset-tree nets
# whose guides no longer reach every pin (RSZ-0074)
repair_timing -setup -repair_tns 100 -setup_margin $settings(eco_setup_margin) -skip_buffer_removal -skip_buffering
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
repair_timing -hold -hold_margin $settings(eco_hold_margin) {*}$hold_setup_margin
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
  repair_timing -hold -hold_margin $settings(eco_hold_margin) {*}$hold_setup_margin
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
detailed_placement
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
