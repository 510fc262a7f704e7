# Clock trees, insertion delay to the level's targets, and timing repair with propagated clocks

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_place.odb
read_constraints $settings(sdc_func)
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers)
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

# Tree, with the kit's fanout limit of eight on every clock net
set_dont_use $settings(dont_use)
clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size $settings(cts_cluster_size) \
  -sink_clustering_max_diameter $settings(cts_cluster_diameter) \
  -distance_between_buffers $settings(cts_buffer_distance) -apply_ndr none -repair_clock_nets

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
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
    if {!$leaf || ![llength $loads]} continue
    set groups [span_groups $loads $span_dbu]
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

# A gated branch's first buffer beside its clock gate. The tree builder puts
# that buffer at its sinks, and at the top a clock gate then drove 370 fF to a
# buffer in the next channel, at 2.31 ns of slew, which made its 32 registers
# the latest of clk_smp by 2.3 ns (run T13). A level may bound the distance
# (settings cts_gate_reach, um).
proc pull_gated_roots {reach} {
  global block settings
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(clock_gate_cell)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y) <= $reach_dbu} continue
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "cts: $moved gated branches' first buffers moved beside their clock gates"
}
if {[info exists settings(cts_gate_reach)]} {
  pull_gated_roots $settings(cts_gate_reach)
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

# Blocks: a branch of their own from the root, so that their own trees add the
# rest of the target. A block pin's arrival is the midpoint of the rising
# clock's early and late arrival at the slow corner, as for the registers'
# mean. The worst arrival path at the pin had been read before, and it was
# the tag of a path under a crossing exception, one clock period late, so the
# branch was never delayed (runs T10 and T12: 9.16 to 9.25 ns read, 1.95 to
# 2.04 ns routed).
proc block_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $rising {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  stop_flow "no clock arrival at [get_full_name $pin] at the slow corner"
}
proc buffer_before_pin {iterm name} {
  global block chain_master
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $chain_master $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  $out_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
proc latest_block_arrival {} {
  global block_clocks
  set latest 0.0
  foreach iterm $block_clocks {
    set latest [expr {max($latest, [block_arrival $iterm])}]
  }
  return $latest
}
if {[llength $block_clocks]} {
  lassign [driver_net $settings(cts_block_driver)] root_net x y
  set branch [odb::dbNet_create $block block_clock_tap_out]
  $branch setSigType CLOCK
  set tap [odb::dbInst_create $block $chain_master block_clock_tap]
  [$tap findITerm A] connect $root_net
  [$tap findITerm X] connect $branch
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  # A trunk of its own to each block: repeaters along an L from the tap to the pin
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($settings(cts_trunk_spacing) * $dbu)}]
  set trunk_master [[ord::get_db] findMaster $settings(cts_trunk_buffer)]
  foreach iterm $block_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {int($pin_x)}]
    set pin_y [expr {int($pin_y)}]
    set points {}
    set length [expr {abs($pin_y - $y) + abs($pin_x - $x)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set walk [expr {double($i) * $length / $count}]
      if {$walk <= abs($pin_y - $y)} {
        lappend points [list $x [expr {$y + int(($pin_y > $y ? 1 : -1) * $walk)}]]
      } else {
        set across [expr {$walk - abs($pin_y - $y)}]
        lappend points [list [expr {$x + int(($pin_x > $x ? 1 : -1) * $across)}] $pin_y]
      }
    }
    set net $branch
    set index 0
    set name [[$iterm getInst] getName]
    foreach point $points {
      set repeater [odb::dbInst_create $block $trunk_master "${name}_clock_trunk_$index"]
      set out_net [odb::dbNet_create $block "${name}_clock_trunk_${index}_out"]
      $out_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $out_net
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      set net $out_net
      incr index
    }
    $iterm connect $net
    puts "cts: $name clock trunk of $index repeaters"
  }
  global_connect
  legalize_placement
  estimate_parasitics -placement

  # Early blocks are delayed to the latest one, then the whole branch to the target
  set latest [latest_block_arrival]
  foreach iterm $block_clocks {
    set stage 0
    while {[block_arrival $iterm] < $latest - $settings(cts_chain_step)} {
      buffer_before_pin $iterm "[[$iterm getInst] getName]_clock_balance_$stage"
      global_connect
      legalize_placement
      estimate_parasitics -placement
      incr stage
    }
  }
  set stage 0
  while {[latest_block_arrival] < $settings(cts_block_target) - $settings(cts_chain_step) / 2.0} {
    buffer_after $branch "block_clock_delay_$stage" {*}[chain_location $x $y $stage]
    global_connect
    legalize_placement
    estimate_parasitics -placement
    incr stage
    if {$stage == $settings(cts_chain_limit)} {
      stop_flow "block clock target not reached with $stage buffers"
    }
  }
  foreach iterm $block_clocks {
    puts [format "cts: %s/%s clock arrival %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [block_arrival $iterm]]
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
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.txt
save_stage 4_cts
