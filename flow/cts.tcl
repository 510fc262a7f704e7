# Clock trees, insertion delay to the level's targets, and timing repair with propagated clocks

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_place.odb
read_constraints $settings(sdc_func)
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers)
if {[info exists settings(clock_wire_layer)]} {
  set_wire_rc -clock -layer $settings(clock_wire_layer)
}
estimate_parasitics -placement
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $settings(cts_chain_buffer)]

# The instance that drives a net, or the port's name for a net driven from outside
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Walk up a clock net through tree buffers and clock gates: the ungated net
# at the highest gate's clock input (or the net itself), and the tree's source
proc ungated_branch {net} {
  global settings
  set branch $net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $branch [net_source $net]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $settings(clock_gate_cell)} {
      set net [[$inst findITerm CLK] getNet]
      set branch $net
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $branch [$inst getName]]
    }
  }
}

# SRAM and block clock pins leave the tree builder, which would give them a macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $settings(kit_macros)} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *_CLK $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks [list $iterm [lindex [ungated_branch [$iterm getNet]] 1]]
    $iterm disconnect
  }
}
set block_clocks {}
foreach name $settings(cts_block_clock_pins) {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_flow "block clock pin $name not found"
  }
  lappend block_clocks $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM and [llength $block_clocks] block clock pins held back from the tree"

set_dont_use $settings(dont_use)
# A level may build its clock trunk from the floorplan (settings
# trunk_driver), with the tree builder below the trunk's taps; it connects
# the SRAM clock pins itself
if {[info exists settings(trunk_driver)]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set sram_clocks {}
} else {
  # Tree, with the kit's fanout limit of eight on every clock net
  clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -sink_clustering_enable -sink_clustering_size $settings(cts_cluster_size) \
    -sink_clustering_max_diameter $settings(cts_cluster_diameter) \
    -distance_between_buffers $settings(cts_buffer_distance) -apply_ndr none -repair_clock_nets
}

# Registers that feed an SRAM pin or capture from it, through at most
# settings(sram_register_depth) gates (none where a level does not set it).
# Beyond the SRAM's own nets, tie cells and nets with more than
# settings(sram_walk_fanout) pins (resets, scan enable, select lines) end the
# walk, so that it does not reach every register of the level.
proc sram_neighbour_registers {macro} {
  global settings
  set max_depth [expr {[info exists settings(sram_register_depth)] ? $settings(sram_register_depth) : 0}]
  set found {}
  set seen {}
  set front {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend front [list $net [$pin getIoType]]
  }
  for {set depth 0} {$depth <= $max_depth && ![llength $found]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$depth > 0 && [llength [$net getITerms]] > $settings(sram_walk_fanout)} continue
      foreach neighbour [$net getITerms] {
        set inst [$neighbour getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
        # An SRAM input is fed by the net's driver; an SRAM output feeds the loads
        set io [$neighbour getIoType]
        if {($direction eq "INPUT") != ($io eq "OUTPUT")} continue
        set master [[$inst getMaster] getName]
        if {$master eq $settings(clock_gate_cell) || ($depth > 0 && [string match *tie* $master])} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          lappend found $clock_pin
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {$direction eq "INPUT" && [$other getIoType] eq "INPUT"} {
            lappend next [list $other_net INPUT]
          } elseif {$direction ne "INPUT" && [$other getIoType] eq "OUTPUT"} {
            lappend next [list $other_net OUTPUT]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Each SRAM joins the ungated leaf net nearest to the registers that feed it or
# capture from it: their own leaf, or the leaf of their clock gate's input.
# Leaves with room under the fanout limit are preferred, then the fewest pins.
foreach entry $sram_clocks {
  lassign $entry iterm source
  set macro [$iterm getInst]
  set leaves {}
  foreach clock_pin [sram_neighbour_registers $macro] {
    lassign [ungated_branch [$clock_pin getNet]] leaf leaf_source
    if {$leaf_source ne $source} continue
    set pins [llength [$leaf getITerms]]
    dict set leaves [$leaf getName] [expr {($pins > $settings(cts_cluster_size) ? 1000 : 0) + $pins}]
  }
  if {![dict size $leaves]} {
    stop_flow "no ungated leaf clock net from $source found for [$macro getName]"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer $leaves] 0]
  $iterm connect [$block findNet $best]
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] on $best ([llength [[$block findNet $best] getITerms]] pins with it)"
}

# One buffer for a group of a clock net's loads ({iterm x y} each), at their
# centre, driven from the net
proc buffer_group {net master name members} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  $out_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    $iterm disconnect
    $iterm connect $out_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
  $buffer setPlacementStatus PLACED
}

# Clock nets over the fanout limit (the tree builder leaves some roots of gated
# branches at 16) are split, nearest loads together, under buffers of their own
proc split_clock_fanout {limit} {
  global block settings
  set master [[ord::get_db] findMaster $settings(cts_split_buffer)]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {int(ceil(double($count) / $limit))}]
    if {$groups > $limit} {
      stop_flow "clock net [$net getName] has $count loads, too many to split once"
    }
    set loads [lsort -real -index 1 $loads]
    set size [expr {int(ceil(double($count) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      buffer_group $net $master "[$net getName]_split_$group" \
        [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    }
    puts "cts: [$net getName] split from $count loads into $groups"
  }
}
split_clock_fanout $settings(cts_cluster_size)

# Leaf nets whose sinks lie far apart, or far from their driver. The tree
# builder's clusters are not held to their diameter: at the top a leaf of
# eight registers spanned 690 um and gave 221 ps of clock slew at the typical
# corner (run T12). A level may bound a leaf's sinks (settings cts_leaf_span,
# half the perimeter of their box in um): they are halved at the median of the
# longer side until each part fits, and each part gets a buffer of its own at
# its centre; so does a single part whose centre lies farther than the span
# from the driver.
proc span_groups {loads span_dbu} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $span_dbu || [llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span_dbu] \
                 [span_groups [lrange $sorted $half end] $span_dbu]]
}
proc net_pins_of_type {net type} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $type} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc split_clock_span {span} {
  global block settings
  set master [[ord::get_db] findMaster $settings(cts_split_buffer)]
  set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing and make no branch:
        # a leaf with one had been passed over, and six registers 600 um from
        # its driver came out at 152.3 ps of clock slew at the typical corner
        # against 150 (run T18)
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] < 2} continue
        set leaf 0
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
    if {![llength $loads]} continue
    set groups [span_groups $loads $span_dbu]
    if {!$leaf} {
      # Sinks beside the tree's own buffers: each group farther than the span
      # from the driver gets a buffer of its own. A register at the far end of
      # such a net, 610 um from its driver, had 150.49 ps of clock slew at the
      # typical corner against 150 (run T34).
      set driver [lindex [net_pins_of_type $net OUTPUT] 0]
      if {$driver eq {}} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set index 0
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach member $group {
          incr sum_x [lindex $member 1]
          incr sum_y [lindex $member 2]
        }
        set count [llength $group]
        if {abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y) <= $span_dbu} continue
        buffer_group $net $master "[$net getName]_span_$index" $group
        incr index
      }
      if {$index} {
        puts "cts: [$net getName] gave $index groups of sinks beside its branches a buffer of their own"
      }
      continue
    }
    if {[llength $groups] == 1} {
      # One compact group: a buffer of its own only if the driver stands
      # farther from it than the span (legalisation had moved some leaf
      # buffers 365 um from their sinks, run T14)
      set driver [lindex [net_pins_of_type $net OUTPUT] 0]
      if {$driver eq {}} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set sum_x 0
      set sum_y 0
      foreach member [lindex $groups 0] {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set count [llength [lindex $groups 0]]
      if {abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y) <= $span_dbu} continue
    }
    if {[llength $groups] > $settings(cts_cluster_size)} {
      stop_flow "clock net [$net getName] needs [llength $groups] parts for a span of $span um"
    }
    set index 0
    foreach group $groups {
      buffer_group $net $master "[$net getName]_span_$index" $group
      incr index
    }
    puts "cts: [$net getName] split by span into [llength $groups]"
  }
}
if {[info exists settings(cts_leaf_span)]} {
  split_clock_span $settings(cts_leaf_span)
}

global_connect
legalize_placement

# Propagated clocks, and the port budgets again against the built tree
set ::clock_tree_built 1
read_constraints $settings(sdc_func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# One buffer between a clock driver and all of its loads, placed at the driver
proc buffer_after {driver_net name x y} {
  global block chain_master
  set loads {}
  foreach iterm [$driver_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $chain_master $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  $out_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out_net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out_net
}

proc driver_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    lassign [$port getFirstPinLocation] found x y
    return [list [$port getNet] $x $y]
  }
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  return [list [$iterm getNet] [expr {int($x)}] [expr {int($y)}]]
}

# Chain buffers stand a few microns apart, inward from the driver, so that every link is a routed wire
proc chain_location {x y stage} {
  global block settings
  set die [$block getDieArea]
  set step [expr {round($settings(cts_chain_spacing) * [$block getDbUnitsPerMicron]) * $stage}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  if {abs($centre_x - $x) >= abs($centre_y - $y)} {
    return [list [expr {$x + ($centre_x > $x ? $step : -$step)}] $y]
  }
  return [list $x [expr {$y + ($centre_y > $y ? $step : -$step)}]]
}

# Insertion delay: buffers at each root bring the mean register arrival to the target at the slow corner
foreach {clock driver target} $settings(cts_insertion) {
  lassign [driver_net $driver] root_net x y
  set mean [mean_clock_arrival $clock slow]
  puts [format "cts: %s mean arrival %.3f ns at the tree, target %.3f ns" $clock $mean $target]
  # Most buffers go in at once by the nominal step, and single buffers finish
  set stage 0
  set step $settings(cts_chain_step)
  while {$mean < $target - $step / 2.0} {
    set count [expr {max(1, int(floor(($target - $mean) / $step)))}]
    if {$stage + $count > $settings(cts_chain_limit)} {
      stop_flow "$clock insertion target not reached with $settings(cts_chain_limit) root buffers"
    }
    for {set i 0} {$i < $count} {incr i} {
      buffer_after $root_net "${clock}_root_delay_$stage" {*}[chain_location $x $y $stage]
      incr stage
    }
    global_connect
    legalize_placement
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
  }
  puts [format "cts: %s mean arrival %.3f ns with %d root buffers" $clock $mean $stage]
}

# The trunk's groups to one mean arrival, then its two branches to their
# targets, all at the slow corner with chain buffers. The tree builder does
# not balance the groups against each other: a gate's registers come later
# than a tap's by the gate and its own tree. Each SRAM's group is aimed at
# the mean of the SRAM's interface registers, every other group at the
# latest group's mean. The first round takes whole nominal steps, since a
# legalised chain's buffers come out slower than the nominal step (a group
# given 14 overshot the latest by 0.11 ns, run C1); later rounds use the
# step that the round before measured. The SRAM groups get one round more:
# the groups that hold their interface registers can move in the last round,
# and the slice 0 and slice 4 SRAMs had been left a step early, 0.10 ns
# before their registers (run T31).
if {[info exists settings(trunk_driver)]} {
  set step $settings(cts_chain_step)
  set measured $step
  set added {}
  for {set round 1} {$round <= $settings(trunk_balance_rounds) + 1} {incr round} {
    set arrivals [register_arrivals clk_smp]
    set means {}
    set targets {}
    dict for {name group} $trunk_groups {
      set mean [group_mean [lindex $group 0] $arrivals]
      if {$mean eq ""} continue
      dict set means $name $mean
      if {[llength $group] > 2} {
        set interface {}
        foreach pin [sram_neighbour_registers [lindex $group 2]] {
          if {[dict exists $arrivals $pin]} {
            lappend interface [dict get $arrivals $pin]
          }
        }
        if {[llength $interface]} {
          dict set targets $name [expr {[tcl::mathop::+ {*}$interface] / [llength $interface]}]
        }
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values [dict filter $means script {name mean} {expr {![dict exists $targets $name]}}]]]
    # The step that the last round's chains gave
    set steps {}
    dict for {name count} $added {
      if {$count >= 2} {
        lappend steps [expr {([dict get $means $name] - [dict get $previous $name]) / $count}]
      }
    }
    if {[llength $steps]} {
      set measured [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set previous $means
    set added {}
    set total 0
    set offsets {}
    dict for {name mean} $means {
      set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : $latest}]
      lappend offsets [expr {$mean - $target}]
      set count [expr {$round == 1 ? int(floor(($target - $mean) / $step)) : int(round(($target - $mean) / $measured))}]
      if {$count <= 0 || ($round > $settings(trunk_balance_rounds) && ![dict exists $targets $name])} continue
      set pin [lindex [dict get $trunk_groups $name] 1]
      lassign [location_um $pin] x y
      for {set i 0} {$i < $count} {incr i} {
        chain_before $pin "[string map {/ _ \\ {} [ _ ] _} $name]_balance_${round}_$i" $x $y
      }
      dict set added $name $count
      incr total $count
    }
    puts [format "cts: round %d, %d groups %+.3f to %+.3f ns from their targets, latest %.3f ns, step %.3f ns, %d chain buffers" \
      $round [dict size $means] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $latest $measured $total]
    if {!$total} break
    global_connect
    legalize_placement
    estimate_parasitics -placement
  }

  # Then the tile clock pins and the top's registers to their targets. The
  # delay that both branches need goes in a chain between the mux and the
  # trunk's root, so that it is common to the paths between the tiles and
  # the top; the rest goes in a chain after the entry buffer of the branch
  # that needs more. A tile pin that legalisation left a step early gets a
  # buffer of its own.
  set chains [dict create common [list [[$block findInst clock_trunk_root] findITerm A] $mux_x $mux_y 0 1] \
    tiles [list [[$block findInst clock_trunk_tiles] findITerm A] $mux_x $mux_y 0 -1] \
    top [list [[$block findInst clock_trunk_top] findITerm A] $mux_x $mux_y 1 0]]
  set stages {common 0 tiles 0 top 0}
  for {set round 1} {$round <= $settings(trunk_balance_rounds)} {incr round} {
    set pins [lmap iterm $block_clocks {clock_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set latest [tcl::mathfunc::max {*}$pins]
    set early 0
    foreach iterm $block_clocks arrival $pins {
      if {$arrival < $latest - $step / 2.0} {
        chain_before $iterm "[[$iterm getInst] getName]_clock_balance_$round" {*}[location_um $iterm]
        incr early
      }
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set register_mean [mean_clock_arrival clk_smp slow]
    set tiles [expr {int(round(($settings(cts_block_target) - $tile_mean) / $step))}]
    set top [expr {int(round(($settings(trunk_register_target) - $register_mean) / $step))}]
    set common [expr {max(0, min($tiles, $top))}]
    set counts [dict create common $common tiles [expr {$tiles - $common}] top [expr {$top - $common}]]
    puts [format "cts: tile clock pins %s ns, clk_smp register mean %.3f ns; %d balance, %d common, %+d tile and %+d top buffers" \
      [join [lmap arrival $pins {format %.3f $arrival}] ", "] $register_mean $early $common \
      [dict get $counts tiles] [dict get $counts top]]
    set added $early
    dict for {chain count} $counts {
      lassign [dict get $chains $chain] pin x y step_x step_y
      for {set i 0} {$i < $count} {incr i} {
        set stage [dict get $stages $chain]
        set offset [expr {($stage + 2) * $settings(cts_chain_spacing)}]
        chain_before $pin clock_trunk_${chain}_delay_$stage [expr {$x + $step_x * $offset}] [expr {$y + $step_y * $offset}]
        dict incr stages $chain
        incr added
      }
    }
    if {!$added} break
    global_connect
    legalize_placement
    estimate_parasitics -placement
  }

  # Each region's and each SRAM's group by mean and range, the gates' groups together
  set arrivals [register_arrivals clk_smp]
  set gate_means {}
  set all {}
  dict for {name group} $trunk_groups {
    set found [lsort -real -index 0 [group_arrivals [lindex $group 0] $arrivals]]
    if {![llength $found]} continue
    set times [lmap entry $found {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend all {*}$found
    if {[string match clock_tap_* [[[lindex $group 1] getInst] getName]]} {
      puts [format "cts: group %-16s %4d sinks, mean %.3f ns, %.3f to %.3f ns" $name [llength $times] $mean \
        [lindex $times 0] [lindex $times end]]
    } else {
      lappend gate_means $mean
    }
  }
  puts [format "cts: %d gates' groups, means %.3f to %.3f ns" [llength $gate_means] \
    [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
  set all [lsort -real -index 0 $all]
  puts [format "cts: clk_smp sinks of the top %.3f to %.3f ns (%s, %s)" [lindex $all 0 0] [lindex $all end 0] \
    [[[lindex $all 0 1] getInst] getName] [[[lindex $all end 1] getInst] getName]]

  # Each SRAM clock pin against the registers that feed the SRAM or capture from it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(sram)} continue
    set times {}
    foreach clock_pin [sram_neighbour_registers $inst] {
      if {[dict exists $arrivals $clock_pin]} {
        lappend times [dict get $arrivals $clock_pin]
      }
    }
    foreach port {A_CLK B_CLK} {
      set arrival [clock_pin_arrival "[$inst getName]/$port"]
      puts [format "cts: %s/%s %.3f ns, %d interface registers %+.3f to %+.3f ns from it" [$inst getName] $port $arrival \
        [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $arrival}] [expr {[tcl::mathfunc::max {*}$times] - $arrival}]]
    }
  }
}
global_connect
legalize_placement
estimate_parasitics -placement
foreach {clock driver target} $settings(cts_insertion) {
  puts [format "cts: %s mean register arrival %.3f ns after legalisation" $clock [mean_clock_arrival $clock slow]]
}

# Timing repair with the tree: setup, then hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $settings(hold_margin)
global_connect
legalize_placement
mirror_cells
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.txt
save_stage 4_cts
