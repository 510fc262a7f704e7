# Scan chains stitched by location after global placement, with lockup latches

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_1_global.odb
read_constraints $settings(sdc_func)
set db [ord::get_db]
set block [ord::get_db_block]
set chains $settings(scan_chains)

# A scan flop of any drive strength: the timing-driven placer may have resized some
proc is_scan_flop {master_name} {
  global settings
  regsub {_[0-9]+$} $settings(scan_flop) {} family
  return [regexp "^${family}_\[0-9\]+\$" $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A clock net belongs to the input port that it comes from, through buffers,
# clock gates and the functional side of the clock muxes
proc clock_domain {net} {
  global clock_domain_of
  set name [$net getName]
  if {[info exists clock_domain_of($name)]} {
    return $clock_domain_of($name)
  }
  set domain {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$domain eq {} && $driver ne {}} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach {pattern pin} {sg13g2_slgcp_* CLK sg13g2_buf_* A sg13g2_mux2_* A0} {
      if {[string match $pattern $master] && [[$inst findITerm $pin] getNet] ne "NULL"} {
        set domain [clock_domain [[$inst findITerm $pin] getNet]]
      }
    }
  }
  set clock_domain_of($name) $domain
  return $domain
}

# The domain and net of a block's clock pin
proc block_clock {inst} {
  global settings
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_domain [$iterm getNet]] in $settings(scan_domains)} {
      return [list [clock_domain [$iterm getNet]] [$iterm getNet]]
    }
  }
  return {}
}

# Scan flops by clock domain, with their placed centres
foreach domain $settings(scan_domains) {
  set group($domain) {}
}
set count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni $settings(scan_domains)} {
    stop_flow "scan flop [$inst getName] is clocked from '$domain', which settings(scan_domains) does not list"
  }
  set box [$inst getBBox]
  lappend group($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr count
}
if {$count < $chains} {
  stop_flow "only $count scan flops for $chains chains"
}

# Sinks of a net, through buffers
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_of [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Synchronizer first stages
# A flop whose data comes straight from another domain, or from a tie cell
# while a reset port clears it, and which feeds exactly one flop of its own
# domain is a synchronizer's first stage. The crossings check allows it no
# other load, so it must not drive a lockup latch or a scan port. Held-word
# capture flops feed logic and are not counted.
set first_stages {}
foreach domain $settings(scan_domains) {
  foreach flop $group($domain) {
    set inst [lindex $flop 0]
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? {} : [driver_of $net]}]
    while {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq {}} continue
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    set reset [[$inst findITerm RESET_B] getNet]
    while {$reset ne "NULL" && [driver_of $reset] ne {}
           && [string match sg13g2_buf_* [[[[driver_of $reset] getInst] getMaster] getName]]} {
      set reset [[[[driver_of $reset] getInst] findITerm A] getNet]
    }
    set reset_port [expr {$reset ne "NULL" && [driver_of $reset] eq {} && [llength [$reset getBTerms]]}]
    if {!([string match sg13g2_tie* $source_master] && $reset_port)
        && !([is_scan_flop $source_master] && [clock_domain [[$source findITerm CLK] getNet]] ne $domain)} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set loads {}
    foreach load [loads_of $q] {
      if {[[$load getMTerm] getName] ne $settings(scan_data_pin)} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[is_scan_flop [[$next getMaster] getName]] && [[lindex $loads 0] getMTerm] eq [[$next findITerm D] getMTerm]
        && [clock_domain [[$next findITerm CLK] getNet]] eq $domain} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Removes the buffers and tie cell behind a net that nothing reads any more
proc prune_constant {net} {
  while {$net ne {} && $net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
    }
    set driver [driver_of $net]
    set next {}
    if {$driver ne {}} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match sg13g2_tie* $master]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc lockup_latch {name data clock near} {
  global db block settings
  set latch [odb::dbInst_create $block [$db findMaster $settings(scan_lockup_cell)] $name]
  set tie [odb::dbInst_create $block [$db findMaster $settings(scan_tie_cell)] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set q [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q
  if {[llength $near] == 2} {
    lassign $near x y
  } else {
    lassign [$near getLocation] x y
  }
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $q
}

# Chain i takes the i-th strip from the west of each domain's flops and climbs
# it from the end nearer the previous link (the head or the last domain's end),
# sweeping each band of rows east and west in turn.
# Domains follow one another in settings(scan_domains), each behind a lockup
# latch clocked like the last flop before it, which is transparent while that
# clock is low and so holds the bit through the next domain's rising edge.
set band [expr {20 * [$block getDbUnitsPerMicron]}]
foreach domain $settings(scan_domains) {
  set by_x($domain) [lsort -integer -index 1 $group($domain)]
  set strip_size($domain) [expr {int(ceil(double([llength $group($domain)]) / $chains))}]
}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$settings(scan_head) eq {}} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set previous [$head getNet]
  } else {
    set head [[$block findInst $settings(scan_head)] findITerm "scan_out\[$chain\]"]
    if {[$head getNet] eq "NULL"} {
      $head connect [odb::dbNet_create $block "$settings(scan_head)_scan_out_$chain"]
    }
    set previous [$head getNet]
  }
  set from_y [expr {([[$head getBBox] yMin] + [[$head getBBox] yMax]) / 2}]

  # A chain that enters from a block is in the domain of the block's clock pin
  set last_domain {}
  if {$settings(scan_head) ne {}} {
    lassign [block_clock [$block findInst $settings(scan_head)]] last_domain last_clock
    set box [$head getBBox]
    set last_near [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chain_latches 0
  foreach domain $settings(scan_domains) {
    set size $strip_size($domain)
    set strip [lrange $by_x($domain) [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    if {![llength $strip]} continue
    set total 0
    foreach flop $strip {
      incr total [lindex $flop 2]
    }
    set descending [expr {$from_y > $total / [llength $strip]}]
    set keyed {}
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {$descending ? -($y / $band) : $y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }

    # The nearest flop that is no synchronizer first stage takes the end of the strip
    for {set end [expr {[llength $ordered] - 1}]} {$end >= 0} {incr end -1} {
      if {![dict exists $first_stages [[lindex $ordered $end] getName]]} break
    }
    if {$end < 0} {
      stop_flow "chain $chain holds only synchronizer first stages of $domain"
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

    if {$last_domain ne {} && $last_domain ne $domain} {
      set previous [lockup_latch "scan_lockup_${chain}_$chain_latches" $previous $last_clock $last_near]
      incr chain_latches
    }
    foreach inst $ordered {
      [$inst findITerm $settings(scan_data_pin)] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$q getNet]
    }
    set last [lindex $ordered end]
    set last_domain $domain
    set last_clock [[$last findITerm CLK] getNet]
    set last_near $last
    set from_y [lindex [$last getLocation] 1]
  }

  # The end latch sits at the port: the long wire back from the last flop then
  # lies in the latch's full-cycle path, not in the half cycle after it opens.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$settings(scan_end_latch)} {
    set core [$block getCoreArea]
    set port_box [$scan_out getBBox]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    # Clocked from the domain's port net, not the last flop's leaf, so that the
    # tree gives the latch a leaf of its own beside the port
    set port_clock [$block findBTerm $last_domain]
    set end_clock [expr {$port_clock eq "NULL" ? $last_clock : [$port_clock getNet]}]
    set previous [lockup_latch "scan_lockup_${chain}_$chain_latches" $previous $end_clock [list $x $y]]
    incr chain_latches
  }
  incr latches $chain_latches

  # The RTL ties scan_out low through a buffer from the shared tie cell. The
  # buffer and its net must go, or the netlist written later keeps a second
  # driver on a wire of the port's name.
  set old [$scan_out getNet]
  $scan_out disconnect
  prune_constant $old
  $scan_out connect $previous
}
global_connect

# Chains traced back from each scan_out, then checked and reported
set lines [list "$level scan chains at 3_2_stitch, $count scan flops, $latches lockup latches"]
lappend lines "[dict size $first_stages] synchronizer first stages are kept off latch inputs and scan ports"
foreach name [lsort [dict keys $first_stages]] {
  lappend lines "  $name"
}
lappend lines ""
lappend lines [format "%-5s  %-22s  %5s  %7s  %-16s  %s" chain head flops latches "latch after flop" "clock sequence"]
set problems {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  set head {}
  while {$head eq {}} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set head [$bterm getName]
        }
      }
      if {$head eq {}} {
        stop_flow "chain $chain is open at net [$net getName]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set head "[$inst getName]/[[$driver getMTerm] getName]"
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq $settings(scan_lockup_cell)} {
      set elements [linsert $elements 0 [list latch $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_scan_flop $master]} {
      set elements [linsert $elements 0 [list flop $inst]]
      set net [[$inst findITerm $settings(scan_data_pin)] getNet]
    } else {
      stop_flow "chain $chain passes [$inst getName] ($master)"
    }
    if {[llength $elements] > $count + 2 * $chains} {
      stop_flow "chain $chain does not reach its head"
    }
  }

  set domain {}
  set previous_clock {}
  if {[string match */* $head]} {
    lassign [block_clock [$block findInst [lindex [split $head /] 0]]] domain previous_clock
  }
  set latched 0
  set flops 0
  set previous_name $head
  set latch_count 0
  set latch_positions {}
  set sequence {}
  set run 0
  set previous {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      if {$previous_clock eq {} || [clock_domain [[$inst findITerm GATE_N] getNet]] ne [clock_domain $previous_clock]} {
        lappend problems "chain $chain: latch [$inst getName] is not clocked in the domain of the flop ahead of it"
      }
      if {$previous ne {} && [dict exists $first_stages [$previous getName]]} {
        lappend problems "chain $chain: synchronizer first stage [$previous getName] drives latch [$inst getName]"
      }
      if {$run} {
        lappend sequence "$domain x$run"
      }
      lappend sequence latch
      lappend latch_positions $flops
      set run 0
      set latched 1
      incr latch_count
      continue
    }
    set flop_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ne {} && $flop_domain ne $domain} {
      if {!$latched} {
        lappend problems "chain $chain: $previous_name ($domain) feeds [$inst getName] ($flop_domain) without a lockup latch"
      }
      if {$run} {
        lappend sequence "$domain x$run"
      }
      set run 0
    }
    set domain $flop_domain
    set latched 0
    set previous $inst
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_name [$inst getName]
    incr run
    incr flops
  }
  if {$run} {
    lappend sequence "$domain x$run"
  }
  lassign [lindex $elements end] kind inst
  if {$kind eq "flop" && [dict exists $first_stages [$inst getName]]} {
    lappend problems "chain $chain ends on synchronizer first stage [$inst getName]"
  }
  if {$settings(scan_end_latch) && $kind ne "latch"} {
    lappend problems "chain $chain does not end in a lockup latch"
  }
  if {$flops == 0} {
    lappend problems "chain $chain holds no scan flop"
  }
  set stray [$block findNet "scan_out\[$chain\]"]
  if {$stray ne "NULL" && $stray ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
    lappend problems "chain $chain: net [$stray getName] is left beside the port's own net"
  }
  incr on_chains $flops
  lappend lines [format "%-5s  %-22s  %5d  %7d  %-16s  %s" $chain $head $flops $latch_count \
    [expr {[llength $latch_positions] ? [join $latch_positions ,] : "-"}] [join $sequence ", "]]
}
if {$on_chains != $count} {
  lappend problems "[expr {$count - $on_chains}] of $count scan flops are on no chain"
}
foreach problem $problems {
  lappend lines "PROBLEM: $problem"
}
set report [open $build/reports/scan_chains.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $problems]} {
  stop_flow "[llength $problems] scan chain problems, first: [lindex $problems 0]"
}

check_constrained
estimate_parasitics -placement
save_stage 3_2_stitch
