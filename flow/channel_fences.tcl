# Pair-channel fences of the top, after a first global placement (sourced by
# place_global.tcl where the settings name it)

source $::env(FLOW_DIR)/octave_fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_of [create_engine_fence]

# Each channel: the rows between a slice's two SRAMs, east of the spine
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $settings(sram)} continue
  if {![regexp $settings(sram_slice_pattern) [$inst getName] -> slice]} {
    stop_flow "SRAM [$inst getName] has no slice in its name"
  }
  lappend sram_boxes($slice) [$inst getBBox]
}
set channels {}
foreach slice [lsort -integer [array names sram_boxes]] {
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sram_boxes($slice)] lower upper
  set low {}
  set high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$lower xMin] || [$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} continue
    if {$low eq {} || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq {} || [$box yMax] > $high} { set high [$box yMax] }
  }
  if {$low eq {}} {
    stop_flow "slice $slice has no rows between its SRAMs"
  }
  lappend channels [list $slice [$lower xMin] $low [$core xMax] $high]
}

# Members: the slice's own cells, and every other cell outside a fence that the
# first placement put in the channel
set members {}
foreach channel $channels {
  set members_of([lindex $channel 0]) {}
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {[dict exists $slice_of [$inst getName]]} {
    lappend members_of([dict get $slice_of [$inst getName]]) $inst
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel slice x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend members_of($slice) $inst
      incr moved
      break
    }
  }
}
foreach channel $channels {
  lassign $channel slice x0 y0 x1 y1
  set region [odb::dbRegion_create $block "channel_fence_$slice"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "channel_$slice"]
  set area 0.0
  foreach inst $members_of($slice) {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set share [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
  puts "Channel fence $slice: [llength $members_of($slice)] cells, [format %.1f [expr {100 * $share}]]% of ([format %.2f [expr {$x0 / double($dbu)}]], [format %.2f [expr {$y0 / double($dbu)}]]) to ([format %.2f [expr {$x1 / double($dbu)}]], [format %.2f [expr {$y1 / double($dbu)}]])"
  if {$share > $settings(place_density)} {
    stop_flow "channel fence $slice is [format %.1f [expr {100 * $share}]]% full before repair"
  }
}
puts "Channel fences: $moved cells of other units stay in the channels where the first placement put them"

global_placement -density $settings(place_density)

# Every fenced cell inside its fence
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach fence $boxes {
        if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        stop_flow "[$inst getName] lies outside its fence [$region getName]"
      }
    }
  }
}
