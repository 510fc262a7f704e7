# Top floorplan: tiles stacked on the west edge, logic spine, column of facing SRAM pairs on the east

source $::env(FLOW_DIR)/load.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints $settings(sdc_func)

# Cell count and area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set all_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr all_cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
    incr logic_cells
  }
}
set report [open $build/reports/synth_cells.txt w]
puts $report "logic_cells $logic_cells"
puts $report "all_cells $all_cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
close $report
puts "Netlist: $logic_cells logic cells, $all_cells cells, [format %.0f $cell_area] um2 of cells"

# Macros by query
proc size_of {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set tiles {}
foreach inst [instances_of pna_tile] {
  set name [$inst getName]
  if {![regexp {u_tile(\d+)$} $name -> index]} {
    stop_flow "tile instance $name has no index"
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 4} {
  stop_flow "expected four tiles, found [llength $tiles]"
}
set srams {}
foreach inst [instances_of $settings(sram)] {
  set name [$inst getName]
  if {![regexp $settings(sram_bank_pattern) $name -> bank] || ![regexp $settings(sram_slice_pattern) $name -> slice]} {
    stop_flow "SRAM $name has no bank and slice in its name"
  }
  set sram($slice,$bank) $inst
  lappend srams $inst
}
if {[llength $srams] != 10} {
  stop_flow "expected ten accumulator SRAMs, found [llength $srams]"
}
lassign [size_of pna_tile] tile_width tile_height
lassign [size_of $settings(sram)] sram_width sram_height

# Outline
# Height: four tiles and three channels, or five SRAM pairs with room between them, whichever is taller.
# Width: a column for the port buffers west of the tiles, a tile, the spine and an
# SRAM, with keep-outs on both sides of the spine.
set site_width 0.48
set row_height 3.78
set halo $settings(macro_halo)
set channel $settings(tile_channel)
set pair_height [expr {2 * $sram_height + $settings(sram_pair_gap)}]
set core_height [expr {max(4 * $tile_height + 3 * $channel, 5 * ($pair_height + 2 * $halo + 20))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set west_column $settings(port_column)
set core_width [expr {$west_column + $halo + $tile_width + $halo + $settings(spine_width) + $halo + $sram_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
lassign $settings(core_margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Top outline: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
# TopMetal1's tracks 3.28 um apart, its minimum width and spacing, not the
# kit's pitch of 2.28 um: there the detailed router could use only every
# second track, while the global route counted every one, and it stalled over
# the SRAMs on TopMetal1 shorts between neighbouring tracks (run T8)
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tiles on the west edge, tile 0 in the south
foreach entry $tiles {
  lassign $entry index inst
  set x [expr {$margin_x + $west_column + $halo}]
  set y [expr {$margin_y + $index * ($tile_height + $channel)}]
  place_fixed $inst $x $y $settings(tile_orientation)
  set tile_y($index) $y
  puts "Tile [$inst getName] at ([format %.2f $x], [format %.2f $y])"
}
set spine_west [expr {$margin_x + $west_column + $halo + $tile_width + $halo}]
set spine_east [expr {$spine_west + $settings(spine_width)}]

# SRAM pairs flush with the east edge, one slice a pair, bank 0 below facing up and bank 1 above facing down
set band [expr {$core_height / 5}]
set sram_x [expr {$margin_x + $core_width - $sram_width}]
set sram_x [expr {floor($sram_x / $site_width) * $site_width}]
lassign $settings(sram_orientations) lower_orientation upper_orientation
for {set slice 0} {$slice < 5} {incr slice} {
  set lower_y [expr {$margin_y + $slice * $band + ($band - $pair_height) / 2}]
  set lower_y [expr {round($lower_y / $row_height) * $row_height + $margin_y - floor($margin_y / $row_height) * $row_height}]
  set upper_y [expr {$lower_y + $sram_height + $settings(sram_pair_gap)}]
  place_fixed $sram($slice,0) $sram_x $lower_y $lower_orientation
  place_fixed $sram($slice,1) $sram_x $upper_y $upper_orientation
  set pair_channel($slice) [list [expr {$lower_y + $sram_height}] $upper_y]
  puts "Slice $slice: [$sram($slice,0) getName] at [format %.2f $lower_y] $lower_orientation, [$sram($slice,1) getName] at [format %.2f $upper_y] $upper_orientation"
}

# Where the settings ask for it, the octave's engine goes in a fence at the
# spine's east edge, level with the middle pair channel and clear of the
# SRAMs' keep-outs. Placed freely, the engine goes into the middle channels,
# and its nets to the other slices cross the SRAMs upright, where only
# TopMetal1 is free.
if {[info exists settings(engine_fence_width)]} {
  source $::env(FLOW_DIR)/octave_fences.tcl
  # settings(engine_fence_gap) leaves a strip between the fence and the
  # column, for the wires from the pair channels to the fence
  set fence_gap [expr {[info exists settings(engine_fence_gap)] ? $settings(engine_fence_gap) : $halo}]
  set fence_west [expr {floor(($sram_x - $fence_gap - $settings(engine_fence_width)) / $site_width) * $site_width}]
  set fence_east [expr {floor(($sram_x - $fence_gap) / $site_width) * $site_width}]
  set fence_middle [expr {([lindex $pair_channel(2) 0] + [lindex $pair_channel(2) 1]) / 2.0}]
  set fence_low [expr {$margin_y + floor(($fence_middle - $settings(engine_fence_height) / 2.0 - $margin_y) / $row_height) * $row_height}]
  set fence_high [expr {$margin_y + ceil(($fence_middle + $settings(engine_fence_height) / 2.0 - $margin_y) / $row_height) * $row_height}]
  create_engine_fence [lmap value [list $fence_west $fence_low $fence_east $fence_high] {expr {round($value * $dbu)}}]
}

# Routing obstructions on Metal2 and Metal4 over the column's SRAMs, but for
# a 1 um band along the pin edge. Their abstract obstructs all of Metal3 but
# only parts of Metal2 and Metal4, between its upright Metal4 supply pins, and
# the detailed router ran signal wires into those gaps at the SRAMs' edges,
# where they shorted the supply pins (runs T7 and T8). The global route
# already counts no capacity there.
set tech [[ord::get_db] getTech]
set pin_band [expr {round(1.0 * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set low [expr {[$box yMin] + $pin_band}]
    set high [$box yMax]
  } else {
    set low [$box yMin]
    set high [expr {[$box yMax] - $pin_band}]
  }
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $low [$box xMax] $high
  }
}

# Keep-outs around tiles and SRAMs
cut_rows -halo_width_x $halo -halo_width_y $halo
# Beside the SRAM column only the pair channels hold cells, clear of the
# SRAMs' keep-outs. Elsewhere the rows end settings(sram_column_channel) um
# west of the column:
# - Between the pairs only the SRAMs' backs face, and logic placed there
#   reached the spine over the SRAMs, which leave only TopMetal1 upright.
# - Beside each SRAM the free strip is a routing channel, in which the wires
#   from a pair channel turn up or down into the spine. With a keep-out of
#   10 um they turned over the SRAMs' west ends instead, where only Metal5
#   runs across, and most of the global route's overflow stood there (run T5).
# The rows are cut back, not blocked: the global placer counts a placement
# blockage into every fence as fixed area.
set column_west [expr {round(floor(($sram_x - $settings(sram_column_channel)) / $site_width) * $site_width * $dbu)}]
set placeable {}
for {set slice 0} {$slice < 5} {incr slice} {
  lassign $pair_channel($slice) low high
  lappend placeable [list [expr {round(($low + $halo) * $dbu)}] [expr {round(($high - $halo) * $dbu)}]]
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_west} continue
  set in_channel 0
  foreach span $placeable {
    lassign $span low high
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      set in_channel 1
    }
  }
  if {$in_channel} continue
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites [expr {($column_west - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr trimmed
}
puts "Rows cut back to [format %.2f [expr {$column_west / double($dbu)}]] um beside the SRAM column: $trimmed"

# Pins by edge
# Each ADC bus enters beside its tile and the sample clock in the channel between tiles 1 and 2.
# The scan inputs sit straight below the scan inputs of tile 0, so each chain enters it on a short wire.
set pin_layers [list -hor_layers $settings(pin_layer_horizontal) -ver_layers $settings(pin_layer_vertical)]
foreach entry $tiles {
  set index [lindex $entry 0]
  set_io_pin_constraint -pin_names [get_ports "adc${index}_*"] \
    -region "left:[expr {$tile_y($index) + 20}]-[expr {$tile_y($index) + $tile_height - 20}]"
}
set clock_low [expr {$tile_y(1) + $tile_height}]
set_io_pin_constraint -pin_names [get_ports {clk_smp rst_smp_n}] -region "left:$clock_low-[expr {$clock_low + $channel}]"
set_io_pin_constraint -pin_names [get_ports {clk_fab rst_fab_n ahb_*}] \
  -region "top:$spine_west-$spine_east"
lassign $pair_channel(2) stream_low stream_high
set_io_pin_constraint -pin_names [get_ports {res_*}] -region "right:$stream_low-$stream_high"
set_io_pin_constraint -pin_names [get_ports {clk_scan test_mode scan_en scan_out*}] -region "bottom:$spine_west-$spine_east"
set tile0 [lindex $tiles 0 1]
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  set tile_pin [[$tile0 findITerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$tile_pin xMin] + [$tile_pin xMax]) / 2.0 / $dbu}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $settings(pin_layer_vertical) -location [list $x 0.5] -pin_size {0.3 1.0}
}
place_pins {*}$pin_layers -min_distance 2 -min_distance_in_tracks

check_macros
save_stage 2_1_floorplan
