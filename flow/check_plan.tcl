# Holds the flow's settings and a placed database to the floorplan and scan plan

source $::env(FLOW_DIR)/load.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stitched [expr {$::env(CHECK_STAGE) ne "3_1_global"}]
set violations 0

proc violation {message} {
  global violations
  puts "VIOLATION: $message"
  incr violations
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Plan targets
set plan(chains) 8
set plan(orientations) {R0 MX}
set plan(pna_tile,top_signal_layer) Metal5
set plan(pna_top,top_signal_layer) TopMetal1
set plan(pna_tile,grid_pin_layer) TopMetal1
set plan(pna_tile,utilization) 0.54
set plan(pna_tile,utilization_tolerance) 0.02
set plan(pna_tile,aspect) 2.0
set plan(channel_max) 30.0
set plan(sram_pair_gap) {130.0 170.0}
# Rows for the ADC port buffers between the core's west edge and the tiles
set plan(port_column_max) 30.0

# Port sides of the interface document
set plan(pna_tile,west) {adc_data* adc_strobe}
set plan(pna_tile,east) {clk_smp rst_smp_n cfg_* freq_* phase_* status*}
set plan(pna_tile,south) {scan_in* scan_en test_mode}
set plan(pna_tile,north) {scan_out*}
set plan(pna_top,west) {clk_smp rst_smp_n adc*}
set plan(pna_top,north) {clk_fab rst_fab_n ahb_*}
set plan(pna_top,east) {res_*}
set plan(pna_top,south) {clk_scan test_mode scan_en scan_in* scan_out*}

# Settings
foreach macro_setting {sram_orientation sram_orientations tile_orientation} {
  if {[info exists settings($macro_setting)]} {
    foreach orientation $settings($macro_setting) {
      if {$orientation ni $plan(orientations)} {
        violation "settings($macro_setting) asks for $orientation, the plan allows $plan(orientations)"
      }
    }
  }
}
if {$settings(scan_chains) != $plan(chains)} {
  violation "settings(scan_chains) is $settings(scan_chains), the plan has $plan(chains) chains"
}
if {$settings(top_signal_layer) ne $plan($level,top_signal_layer) || ![string match "*-$plan($level,top_signal_layer)" $settings(signal_layers)]} {
  violation "signal routing ends on $settings(signal_layers), the plan ends on $plan($level,top_signal_layer)"
}
if {$level eq "pna_tile"} {
  if {$settings(grid_pin_layer) ne $plan(pna_tile,grid_pin_layer)} {
    violation "supply pins on $settings(grid_pin_layer), the plan puts them on $plan(pna_tile,grid_pin_layer)"
  }
  if {abs($settings(utilization) - $plan(pna_tile,utilization)) > 1e-6} {
    violation "settings(utilization) is $settings(utilization), the plan starts at $plan(pna_tile,utilization)"
  }
}
if {$settings(macro_halo) <= 0} {
  violation "no keep-out around macros"
}

# Outline and utilization at the floorplan
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$level eq "pna_tile"} {
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - $plan(pna_tile,aspect)) > 0.02 * $plan(pna_tile,aspect)} {
    violation "core is [format %.1f $core_width] x [format %.1f $core_height] um, not 2:1"
  }
  set synth_cells [open $build/reports/synth_cells.txt]
  array set synth [read $synth_cells]
  close $synth_cells
  set utilization [expr {($synth(cell_area_um2) + $synth(macro_area_um2)) / ($core_width * $core_height)}]
  puts "Utilization at the floorplan: [format %.3f $utilization]"
  if {abs($utilization - $plan(pna_tile,utilization)) > $plan(pna_tile,utilization_tolerance)} {
    violation "utilization at the floorplan is [format %.3f $utilization], the plan starts at $plan(pna_tile,utilization)"
  }
}

# Macros: orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni $plan(orientations)} {
      violation "macro [$inst getName] is [$inst getOrient]"
    }
  }
}
# Global placement is not legal yet, so there the rows must keep out of the halo; later the cells must
set halo [expr {round($settings(macro_halo) * $dbu) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      violation "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}
foreach inst [expr {$stitched ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      violation "cell [$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# Tile: SRAM flush with the north edge near the middle, pins facing south
if {$level eq "pna_tile"} {
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] != [$core yMax]} {
      violation "SRAM [$macro getName] is not flush with the north edge of the core"
    }
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
    if {abs($offset) > 0.05 * $core_width} {
      violation "SRAM [$macro getName] is [format %.1f $offset] um from the middle"
    }
    if {[$macro getOrient] ne "R0"} {
      violation "SRAM [$macro getName] pins do not face south"
    }
  }
}

# Top: tiles stacked on the west edge, channels, SRAM pairs facing each other
if {$level eq "pna_top"} {
  set tiles {}
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "pna_tile"} {
      lappend tiles [list [[$macro getBBox] yMin] $macro]
    } else {
      lappend srams [list [[$macro getBBox] yMin] $macro]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != 4} {
    violation "[llength $tiles] tiles, the plan has four"
  }
  set previous {}
  set index 0
  foreach entry $tiles {
    set tile [lindex $entry 1]
    set box [$tile getBBox]
    if {[$tile getOrient] ne "R0"} {
      violation "tile [$tile getName] is [$tile getOrient]"
    }
    if {![string match "*u_tile$index" [$tile getName]]} {
      violation "tile [$tile getName] stands in place $index from the south"
    }
    if {[um [expr {[$box xMin] - [$core xMin]}]] >= $plan(port_column_max)} {
      violation "tile [$tile getName] stands [format %.1f [um [expr {[$box xMin] - [$core xMin]}]]] um from the west edge of the core"
    }
    if {$previous ne {}} {
      set channel [um [expr {[$box yMin] - [$previous yMax]}]]
      if {$channel >= $plan(channel_max)} {
        violation "channel below [$tile getName] is [format %.1f $channel] um"
      }
    }
    set previous $box
    incr index
  }
  set srams [lsort -integer -index 0 $srams]
  if {[llength $srams] != 10} {
    violation "[llength $srams] accumulator SRAMs, the plan has ten"
  }
  foreach {lower upper} $srams {
    set lower [lindex $lower 1]
    set upper [lindex $upper 1]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      violation "SRAMs [$lower getName] and [$upper getName] do not face each other"
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lassign $plan(sram_pair_gap) low high
    if {$gap < $low || $gap > $high} {
      violation "SRAMs [$lower getName] and [$upper getName] are [format %.1f $gap] um apart"
    }
    regexp {bank\D*(\d+)} [$lower getName] -> lower_bank
    regexp {bank\D*(\d+)} [$upper getName] -> upper_bank
    regexp {slice\D*(\d+)} [$lower getName] -> lower_slice
    regexp {slice\D*(\d+)} [$upper getName] -> upper_slice
    if {$lower_slice != $upper_slice || $lower_bank == $upper_bank} {
      violation "SRAMs [$lower getName] and [$upper getName] are not the two banks of one slice"
    }
  }
}

# Pin sides
set die [$block getDieArea]
foreach side {west east south north} {
  foreach pattern $plan($level,$side) {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set on_side [switch $side {
          west {expr {[$box xMin] == [$die xMin]}}
          east {expr {[$box xMax] == [$die xMax]}}
          south {expr {[$box yMin] == [$die yMin]}}
          north {expr {[$box yMax] == [$die yMax]}}
        }]
        if {!$on_side} {
          violation "port [$bterm getName] is not on the $side edge"
        }
      }
      if {[llength [$bterm getBPins]] == 0} {
        violation "port [$bterm getName] is not placed"
      }
    }
  }
}

# Scan: every scan flop on one of the chains, each from scan_in[i] to scan_out[i].
# Repair may have resized scan flops, so any drive strength counts.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_dfrbp} $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  violation "$plain_flops flops are not scan flops"
}
for {set chain 0} {$chain < $plan(chains)} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      violation "port $port is missing"
    }
  }
}
if {$stitched} {
  set on_chains 0
  for {set chain 0} {$chain < $plan(chains)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} break
      set master [[[$driver getInst] getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
        continue
      }
      if {$master eq $settings(scan_lockup_cell)} {
        set net [[[$driver getInst] findITerm D] getNet]
        continue
      }
      if {![regexp {^sg13g2_sdf} $master]} break
      incr length
      set net [[[$driver getInst] findITerm $settings(scan_data_pin)] getNet]
      if {$net eq "NULL"} {
        violation "chain $chain is open at [[$driver getInst] getName]"
        break
      }
    }
    puts "Chain $chain: $length scan flops"
    if {$length == 0} {
      violation "chain $chain holds no scan flop"
    }
    incr on_chains $length
  }
  if {$on_chains != $scan_flops} {
    violation "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
  }
}

if {$violations} {
  puts "check_plan: $violations violations"
  exit 1
}
puts "check_plan: $level at $::env(CHECK_STAGE) follows the plan"
