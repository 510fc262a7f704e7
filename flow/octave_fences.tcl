# Fences of the top's octave: its engine at the spine's east edge, each slice's
# own cells in the channel between the slice's two SRAMs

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
