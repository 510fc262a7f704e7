# Tile floorplan: outline from the synthesized area, SRAM on the north edge, pins by edge

source $::env(FLOW_DIR)/load.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints $settings(sdc_func)

# Cell count and area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set all_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr all_cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
    incr logic_cells
  }
}
set report [open $build/reports/synth_cells.txt w]
puts $report "logic_cells $logic_cells"
puts $report "all_cells $all_cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
close $report
puts "Netlist: $logic_cells logic cells, $all_cells cells, [format %.0f $cell_area] um2 of cells, [format %.0f $macro_area] um2 of macros"

# Outline
# The core is a 2:1 rectangle holding cells and SRAM at the starting utilization.
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $settings(utilization)}]
set core_width [expr {sqrt($core_area / $settings(aspect))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $settings(aspect) / $row_height) * $row_height}]
lassign $settings(core_margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Tile outline: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM flush with the north edge of the core, near the middle, pins facing south to the FIR
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $settings(sram)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  stop_flow "expected one $settings(sram), found [llength $srams]"
}
set sram [lindex $srams 0]
set sram_master [$sram getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_x [expr {$margin_x + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$margin_y + $core_height - $sram_height}]
place_fixed $sram $sram_x $sram_y $settings(sram_orientation)
puts "SRAM [$sram getName] at ([format %.2f $sram_x], [format %.2f $sram_y]) $settings(sram_orientation)"

# Keep-out around the SRAM
cut_rows -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# Pins by edge
# Scan pins sit in the east part of the south and north edges, clear of the
# SRAM, with scan_out[i] straight above scan_in[i] so that the chain link to
# the next tile up is a vertical wire across the channel.
set scan_pitch 10.0
set scan_x0 [expr {$margin_x + round(0.85 * $core_width / $site_width) * $site_width}]
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  set x [expr {$scan_x0 + $chain * $scan_pitch + $site_width / 2}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $settings(pin_layer_vertical) -location [list $x 0.5] -pin_size {0.3 1.0}
  place_pin -pin_name "scan_out\[$chain\]" -layer $settings(pin_layer_vertical) -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.3 1.0}
}
set south_x0 [expr {$scan_x0 + $settings(scan_chains) * $scan_pitch}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode}] -region "bottom:$south_x0-[expr {$south_x0 + 20}]"
set_io_pin_constraint -pin_names [get_ports $settings(pins_west)] -region left:*
set_io_pin_constraint -pin_names [get_ports $settings(pins_east)] -region right:*
place_pins -hor_layers $settings(pin_layer_horizontal) -ver_layers $settings(pin_layer_vertical) -min_distance 2 -min_distance_in_tracks

check_macros
save_stage 2_1_floorplan
