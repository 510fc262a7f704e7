# Functional ECO of release 1.2 on release 1.1's routed top: the patch that
# flow/eco_patch.py found is applied by query, placed on free sites with every
# other cell held, repaired where it touched, and routed again incrementally

source $::env(FLOW_DIR)/load.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

# Names in the patch are the netlists' own; the database escapes brackets
# in names that are not bus bits of a port
proc eco_find {kind name} {
  global block
  foreach candidate [list [string map {\[ \\\[ \] \\\]} $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  stop_flow "eco: no [string tolower $kind] $name in the database"
}
proc eco_iterm {inst_name pin} {
  set inst [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_flow "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# Cells and connections before the patch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# The patch: new nets and cells, then every connection, then the changed
# registers' inputs, the new register's clock leaf and scan link, and the
# gates that the change left without loads
set patch [open $::env(ECO_PATCH)]
set added {}
set removed {}
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      if {$inst eq "NULL"} {
        stop_flow "eco: cell $name ($master) not made"
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $fields kind name pin net_name
      [eco_iterm $name $pin] connect [eco_find Net $net_name]
    }
    move {
      lassign $fields kind name pin net_name
      set iterm [eco_iterm $name $pin]
      puts "eco: $name/$pin from [[$iterm getNet] getName] to $net_name"
      $iterm disconnect
      $iterm connect [eco_find Net $net_name]
    }
    clock {
      lassign $fields kind name net_name
      set leaf [eco_find Net $net_name]
      [eco_iterm $name CLK] connect $leaf
      puts "eco: $name clocked from leaf $net_name, now [llength [$leaf getITerms]] pins"
    }
    scan {
      # The new register goes between the flop ahead of the link and the one after it
      lassign $fields kind name after ahead
      set data [eco_iterm $after $settings(scan_data_pin)]
      set link [$data getNet]
      $data disconnect
      [eco_iterm $name $settings(scan_data_pin)] connect $link
      $data connect [[eco_iterm $name Q] getNet]
      [eco_iterm $name $settings(scan_enable_pin)] connect [[eco_iterm $after $settings(scan_enable_pin)] getNet]
      puts "eco: $name stitched between $ahead and $after"
    }
    remove {
      set inst [eco_find Inst [lindex $fields 1]]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      stop_flow "eco: patch line not understood: $line"
    }
  }
}
close $patch
set unconnected 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  stop_flow "eco: $unconnected pins of the new cells are open"
}
# Nets of the removed gates that no pin is left on
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && [llength $pins_before($name)] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Only the new cells move while they are legalized, first into the sites
# that the removed gates left, and only where those are too far away onto
# the sites of fill cells
proc hold_old_cells {hold} {
  global added before block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $added $inst] >= 0 || ![info exists before($name)]} continue
    set status [lindex $before($name) 2]
    if {$hold && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {!$hold} {
      $inst setPlacementStatus $status
    }
  }
}
proc legalize_new_cells {} {
  hold_old_cells 1
  if {[catch {detailed_placement} message]} {
    puts "eco: no free site within reach ($message); fill cells removed"
    hold_old_cells 0
    remove_fillers
    hold_old_cells 1
    detailed_placement
  }
  hold_old_cells 0
}
legalize_new_cells
check_placement -verbose
save_stage 3_edit

# Repair of slew and hold only on the patch's own cells and nets. The other
# cells and nets are held, so that nothing the ECO did not touch changes.
set ::clock_tree_built 1
read_constraints $settings(sdc_func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc touched_nets {} {
  global before pins_before block
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
  return $touched
}

# Endpoints of the patch: the data inputs of the new cells' loads that are registers or latches
proc eco_endpoints {} {
  global added
  set endpoints {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[[$inst getMaster] isSequential] && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set endpoints [get_full_name $pin] $pin
      }
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set master [[$load getInst] getMaster]
        if {!([$master isSequential] || [$master isBlock]) || [[$load getMTerm] getName] in {CLK GATE_N}} continue
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        dict set endpoints [get_full_name $pin] $pin
      }
    }
  }
  return $endpoints
}
proc report_eco_endpoints {report} {
  global corners
  set file [open $report w]
  dict for {name pin} [eco_endpoints] {
    set line [format "%-50s" $name]
    foreach view_corner $corners {
      set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
      foreach side {max min} {
        set path [find_timing_paths {*}$corner_option -to $pin -path_delay $side]
        append line [format "  %s %s %8.3f" $view_corner [expr {$side eq "max" ? "setup" : "hold"}] \
          [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "inf"}]]
      }
    }
    puts $file $line
    puts "eco: $line"
  }
  close $file
}

report_eco_endpoints $build/reports/3_edit_endpoints.txt

# Slew and fanout. A net of the patch whose estimate breaks
# settings(eco_net_slew) gets a buffer at its driver, since the patch's gates
# are the smallest that synthesis mapped and their nets now run between the
# routed cells they meet. A routed net that the patch gave new loads gets a
# buffer beside its driver for those loads alone where it breaks the flow's
# slew bound or the kit's fanout limit, since the resizer's repair would also
# rebuffer the routed loads.
set slow_nets 0
dict for {name net} [touched_nets] {
  set driver {}
  set new_loads {}
  set old_loads {}
  set worst 0.0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $settings(antenna_cell)} {
      incr fanout
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      set driver_pin $pin
    } elseif {[lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend new_loads $pin
    } elseif {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $settings(antenna_cell)} {
      lappend old_loads [list $pin {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {$driver eq {}} continue
  if {[lsearch -exact $added [$driver getInst]] >= 0} {
    if {$worst <= $settings(eco_net_slew)} continue
    lassign [$driver getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $settings(eco_macro_pin_buffer) -net [get_nets -of_objects $driver_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_status_slew_ -net_name eco_status_slew_net_]
    lappend added [sta::sta_to_db_inst $buffer]
    puts "eco: $name read [format %.3f $worst] ns of slew; its driver gets a buffer"
    incr slow_nets
    continue
  }
  if {($worst <= $settings(repair_max_transition) && $fanout <= $settings(eco_max_fanout)) || ![llength $new_loads]} continue
  # Over the fanout limit, the routed loads nearest the new ones join them
  # behind the buffer, since the buffer is a load of the driver too: with the
  # new load alone, a buffer of the register unit stayed at nine (run X5)
  set moved [expr {max(0, $fanout + 1 - [llength $new_loads] - $settings(eco_max_fanout))}]
  if {$moved} {
    set sum_x 0
    set sum_y 0
    foreach pin $new_loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $new_loads]}]
    set centre_y [expr {$sum_y / [llength $new_loads]}]
    set nearest [lsort -integer -index 1 [lmap load $old_loads {
      lassign $load pin x y
      list $pin [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }]]
    foreach load [lrange $nearest 0 [expr {$moved - 1}]] {
      lappend new_loads [lindex $load 0]
    }
  }
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $settings(eco_macro_pin_buffer) -load_pins $new_loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_status_slew_ -net_name eco_status_slew_net_]
  lappend added [sta::sta_to_db_inst $buffer]
  puts "eco: $name read [format %.3f $worst] ns of slew at a fanout of $fanout; its [llength $new_loads] new loads get a buffer"
  incr slow_nets
}
puts "eco: $slow_nets nets buffered for slew"

# Setup: where an endpoint of the patch still misses the margin at the slow
# corner, the patch's own gates are sized, with every routed cell held
set late 0
dict for {name pin} [eco_endpoints] {
  set path [find_timing_paths -corner slow -to $pin -path_delay max]
  if {[llength $path] && [get_property [lindex $path 0] slack] < $settings(eco_setup_margin)} {
    incr late
  }
}
if {$late} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $settings(eco_setup_margin) -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}
puts "eco: $late endpoints short of setup before sizing"

# Hold: a delay cell ahead of each endpoint of the patch that misses the margin at the fast corner
set delays 0
dict for {name pin} [eco_endpoints] {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -corner fast -to $pin -path_delay min]
    if {![llength $path] || [get_property [lindex $path 0] slack] >= $settings(eco_hold_margin)} break
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $settings(eco_hold_cell) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_status_hold_ -net_name eco_status_hold_net_]
    lappend added [sta::sta_to_db_inst $buffer]
    incr delays
  }
}
puts "eco: $delays delay cells for hold"

# Cells that repair and antenna repair add take the patch's name
proc adopt_new_cells {kind} {
  upvar added added
  global before block settings
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $settings(fill_cells)} continue
    if {![info exists before([$inst getName])] && [lsearch -exact $added $inst] < 0} {
      $inst rename "eco_status_${kind}_$index"
      lappend added $inst
      incr index
    }
  }
  puts "eco: $index $kind cells added"
}
adopt_new_cells repair
global_connect
legalize_new_cells
report_eco_endpoints $build/reports/4_repair_endpoints.txt
save_stage 4_repair

# Wires of every net whose pins changed, or that meets a new or moved cell, are routed again
set touched [touched_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [open $build/reports/eco_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -allow_congestion
lassign [route_until_clean 5_route] violations antennas
puts "eco: $violations routing and $antennas antenna violations"

adopt_new_cells antenna
remove_fillers
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose
save_stage 5_route
if {$violations > 0 || $antennas > 0} {
  stop_flow "the ECO route left $violations routing and $antennas antenna violations"
}
