# Fill cells, global route, antenna repair and detailed route

source $::env(FLOW_DIR)/load.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $settings(sdc_func)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

# Global route. Each layer's capacity is derated by the share in
# settings(groute_adjustments), by default 65% of Metal2, half of Metal3 and
# 15% of Metal4 and Metal5, which leaves room for pin access on the lower
# layers. TopMetal1 keeps its full track count by default.
set adjustments [expr {[info exists settings(groute_adjustments)] ? $settings(groute_adjustments) : {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}}]
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The top's global route stalled at an overflow of 114 after 100 iterations
# (GRT-0230), on a few octave nets over the SRAMs, so the router may leave
# some overflow and the count is judged at detailed routing
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose -allow_congestion

# Repair against global-route parasitics, then global routing again. A level
# whose settings ask for it routes again only the nets that the repair and the
# diodes changed: at the top, routing every net again turned a first route
# without overflow into 196 after 140 repair buffers, with detours that left
# -3.6 ns of setup after detailed routing (run G2), and the incremental route
# kept it at none. The incremental mode had stopped on an edge count (GRT-0229)
# after a first route with overflow.
# The estimate comes first: after -start_incremental on a route with overflow
# the routes were no longer there to estimate from (EST-0005).
set incremental [expr {[info exists settings(groute_incremental)] && $settings(groute_incremental)}]
estimate_parasitics -global_routing
if {$incremental} {
  global_route -start_incremental
}
# Margins for sign-off's slow corner, whose wire capacitance is 12% above the
# extraction's (an SRAM output pin came out 1% over its 64 fF limit). A level
# may widen them (settings groute_repair_margins, capacitance and slew in %).
lassign [expr {[info exists settings(groute_repair_margins)] ? $settings(groute_repair_margins) : {15 10}}] cap_margin slew_margin
if {[info exists settings(repair_max_transition)]} {
  set_max_transition $settings(repair_max_transition) [current_design]
}
# The level's dont_use list holds here as in every other repair: without it,
# the setup repair strung 25 buf_1 rebuffers in series on one octave path and
# left it at -0.51 ns (run T32)
set_dont_use $settings(dont_use)
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
# A level may keep setup margin here (settings groute_setup_margin) for the
# change from global-route parasitics to the extraction
set setup_margin [expr {[info exists settings(groute_setup_margin)] ? $settings(groute_setup_margin) : 0.0}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# Hold is repaired here unless the level's settings leave it to the ECO. At
# the top, the global route's detours gave 1,087 hold misses that the tree
# stage did not have, and their repair against global-route parasitics had
# not ended after half an hour. The tile without it missed sign-off's setup
# by 0.083 ns and fast hold by 0.036 ns (run R5).
if {![info exists settings(groute_hold_repair)] || $settings(groute_hold_repair)} {
  repair_timing -hold -hold_margin $settings(hold_margin)
}
# A hardened block's abstract has no antenna values, so neither the router nor
# check_antennas sees the gates behind the block's inputs or the diffusion
# behind its outputs, and the nets across its edge can break the rule in the
# GDS while the checks pass. Each block input gets a diode beside its pin, and
# each gate that a block output drives gets one beside it, after repair has
# settled the sinks. A net between blocks alone, such as a scan link across
# the channel between two tiles, has no cell of this level and no room for one.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $settings(antenna_cell)]
set edge_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $settings(kit_macros)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set cells 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        incr cells
      }
    }
    if {$cells == 0} continue
    set beside {}
    if {[$iterm isInputSignal]} {
      lappend beside $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend beside $sink
        }
      }
    }
    foreach pin $beside {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master "block_edge_antenna_$edge_diodes"]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr edge_diodes
    }
  }
}
puts "route: $edge_diodes diodes at the edges of hardened blocks"
global_connect
legalize_placement
if {$incremental} {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt -allow_congestion
} else {
  global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion_repaired.rpt -verbose -allow_congestion
}
# Reported here, since after antenna repair on a route with overflow the
# global routes were no longer there to estimate from (EST-0005)
estimate_parasitics -global_routing
report_stage_timing $build/reports/groute_timing.txt

# Antennas: diodes where the ratio is exceeded, with margin for the extraction's differences.
# The repair routes its nets again, and may leave overflow as the global route
# did: without that, the top's repair stopped on an edge count (GRT-0228, run T5).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
global_connect

# Fill cells without decap, placed before detailed routing so that the router sees them
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose
save_stage 5_1_grt

# Detailed route
lassign [route_until_clean route] violations antennas
puts "route: $violations routing and $antennas antenna violations"
save_stage 5_route

# Extraction for the ECO, after the database is written since it drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_route.spef
if {$violations > 0 || $antennas > 0} {
  stop_flow "detailed routing left $violations routing and $antennas antenna violations"
}
