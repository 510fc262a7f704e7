# Fences of the top's octave: its engine at the spine's east edge, each slice's
# own cells in the channel between the slice's two SRAMs; and each SRAM
# wrapper's cells beside the macro's pins

# The cells of one slice: its read and write registers and clock gates by name,
# its SRAMs, and any other group of the module's cells, joined by nets of a
# few pins, that meets cells of that slice only and nothing outside the
# module. Returns a dictionary from instance name to slice; every other cell of
# the module is the engine's.
proc octave_slices {} {
  global settings
  set block [ord::get_db_block]
  set module $settings(engine_module)
  set slice_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$module/*" $name]} continue
    if {[regexp $settings(slice_cell_pattern) $name -> slice]} {
      dict set slice_of $name $slice
    } elseif {[[$inst getMaster] isBlock] && [regexp $settings(sram_slice_pattern) $name -> slice]} {
      dict set slice_of $name $slice
    }
  }
  set visited [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$module/*" $name] || [dict exists $slice_of $name] || [dict exists $visited $name]} continue
    set group [list $inst]
    dict set visited $name 1
    set touched {}
    for {set i 0} {$i < [llength $group]} {incr i} {
      foreach other [octave_neighbours [lindex $group $i]] {
        if {$other eq "PORT"} {
          lappend touched OUTSIDE
          continue
        }
        set other_name [$other getName]
        if {![string match "$module/*" $other_name]} {
          lappend touched OUTSIDE
        } elseif {[dict exists $slice_of $other_name]} {
          lappend touched [dict get $slice_of $other_name]
        } elseif {![dict exists $visited $other_name]} {
          dict set visited $other_name 1
          lappend group $other
        }
      }
    }
    set touched [lsort -unique $touched]
    if {[llength $touched] == 1 && $touched ne "OUTSIDE"} {
      foreach member $group {
        dict set slice_of [$member getName] $touched
      }
    }
  }
  return $slice_of
}

# Instances on the signal nets of at most settings(engine_walk_fanout) pins of
# an instance, and PORT for a net that reaches a port
proc octave_neighbours {inst} {
  global settings
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > $settings(engine_walk_fanout)} continue
    if {[llength [$net getBTerms]]} {
      lappend found PORT
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

proc cell_area_um2 {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# The engine's fence, in database units, or its cells joined to the fence that
# exists. Scan replacement makes new flops, which belong to no group.
proc create_engine_fence {{box {}}} {
  global settings
  set block [ord::get_db_block]
  set slice_of [octave_slices]
  set engine {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$settings(engine_module)/*" $name] && ![dict exists $slice_of $name]} {
      lappend engine $inst
    }
  }
  set region [$block findRegion engine_fence]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block engine_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region engine
  }
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst $engine {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  set fence [lindex [$region getBoundaries] 0]
  set dbu [$block getDbUnitsPerMicron]
  set share [expr {[cell_area_um2 $engine] * $dbu * $dbu / (double([$fence xMax] - [$fence xMin]) * ([$fence yMax] - [$fence yMin]))}]
  set counts [lrepeat 5 0]
  dict for {name slice} $slice_of {
    lset counts $slice [expr {[lindex $counts $slice] + 1}]
  }
  puts "Engine fence: [llength $engine] cells ($joined joined now), [format %.1f [expr {100 * $share}]]% of ([join [lmap v [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] {format %.2f [expr {$v / double($dbu)}]}] {, }]); slice cells [join $counts {, }] (SRAMs included)"
  if {$share > $settings(place_density)} {
    stop_flow "the engine fence is [format %.1f [expr {100 * $share}]]% full before repair"
  }
  return $slice_of
}

# Each SRAM wrapper's own cells, such as the registers that take the
# macro's read data, stand beside the macro pins that they connect to, in
# the rows along the pin edge. A cell's place is the mean x of the macro pins
# on its nets of at most settings(sram_cell_net_pins) pins: the nets that it
# shares with many cells, such as the tie net of its reset and the macro's
# tied pins, the clock and the scan enable, say nothing of where it belongs,
# and counted in, they drew every register towards the middle of the edge.
# Cells are taken in order of that x, and each goes to the free site that is
# nearest to it, counting the distance across rows as well as along them, so
# that the registers spread over as many rows as the pin pitch needs instead
# of drifting along one row: packed row by row, a DOUT[0] register stood
# 350 um from its pin and the macro pin drove over 64 fF (run T27). They are
# placed and held before global placement, which places the rest round them;
# a wrapper that holds only its macro has none. Tie cells are left to the
# placement's split of tie nets, since their nets reach pins along the whole
# edge. Fences of the global placer served worse: with ten small ones, its
# routability mode ended in the first iteration and left the top at -3.2 ns
# of setup (run F1). Returns the cells placed.
proc place_sram_cells {} {
  global settings
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $settings(sram)} continue
    set wrapper "[file dirname [$macro getName]]/"
    set members {}
    foreach inst [$block getInsts] {
      if {$inst eq $macro || [string first $wrapper [$inst getName]] != 0} continue
      if {[string match *tie* [[$inst getMaster] getName]]} continue
      set xs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $settings(sram_cell_net_pins)} continue
        foreach pin [$net getITerms] {
          if {[$pin getInst] eq $macro} {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
          }
        }
      }
      if {[llength $xs]} {
        lappend members [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $inst]
      }
    }
    if {![llength $members]} continue
    # The rows along the pin edge, nearest first; the abstract has its pins
    # on the bottom edge, so an MX macro faces up
    set box [$macro getBBox]
    set up [expr {[$macro getOrient] eq "MX"}]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
      if {$up && [$row_box yMin] >= [$box yMax]} {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      } elseif {!$up && [$row_box yMax] <= [$box yMin]} {
        lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set next_x [lrepeat [llength $rows] 0]
    set used {}
    set worst 0
    foreach member [lsort -real -index 0 $members] {
      lassign $member x inst
      set width [[$inst getMaster] getWidth]
      set best {}
      for {set r 0} {$r < [llength $rows]} {incr r} {
        lassign [lindex $rows $r] distance row
        # Rows are taken nearest first, so no further row can do better
        if {[llength $best] && $distance >= [lindex $best 0]} break
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        # Centred on its x where the row's end allows, right of the row's
        # last cell
        set left [expr {min(round($x - $width / 2.0), [$row_box xMax] - $width)}]
        set left [expr {max($left, [lindex $next_x $r], [$row_box xMin])}]
        set left [expr {[$row_box xMin] + int(ceil(($left - [$row_box xMin]) / double($site))) * $site}]
        if {$left + $width > [$row_box xMax]} continue
        set cost [expr {abs($left + $width / 2.0 - $x) + $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $r $left]
        }
      }
      if {![llength $best]} {
        stop_flow "no row left beside [$macro getName] for [$inst getName]"
      }
      lassign $best cost r left
      set row [lindex $rows $r 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset next_x $r [expr {$left + $width}]
      lappend used $r
      set worst [expr {max($worst, $cost)}]
      lappend placed $inst
    }
    puts "SRAM cells: [llength $members] of $wrapper beside its pins, in [llength [lsort -unique $used]] rows, at most [format %.1f [expr {$worst / double($dbu)}]] um from their pins' mean"
  }
  puts "SRAM cells: [llength $placed] placed beside their macros' pins"
  return $placed
}
