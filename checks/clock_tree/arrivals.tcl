# Clock arrival at every register and SRAM clock pin, by clock and group

# Early and late arrival of each clock's rising source edge at a pin, in ns.
# Paths are picked by the source edge and not by the pin's own transition, so
# a lockup latch that opens on the low phase is measured like a flop.
proc rising_edge_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock $side]} {
          dict set found $clock $side $time
        } elseif {$side eq "min"} {
          dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
        } else {
          dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc pin_group {name} {
  global design tile_instances
  if {[regexp {^([^/]+)/} $name -> head] && $head in $tile_instances} {
    return $head
  }
  return $design
}

# The midpoint of early and late arrival removes the OCV derates, which
# scale both sides alike, and leaves the tree's own delay
proc report_arrivals {file} {
  global tile_instances
  sta::worst_slack_cmd max
  set table [open $file w]
  puts $table "clock group kind early_ns late_ns mid_ns pin"
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
    set group [pin_group $name]
    dict for {clock sides} [rising_edge_arrivals $pin] {
      if {![dict exists $sides min] || ![dict exists $sides max]} continue
      set early [dict get $sides min]
      set late [dict get $sides max]
      set mid [expr {($early + $late) / 2.0}]
      puts $table [format "%s %s %s %.4f %.4f %.4f %s" $clock $group $kind $early $late $mid $name]
      dict lappend groups [list $clock $group $kind] [list $mid $name]
    }
  }
  close $table

  dict for {key entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    puts [format "ARRIVAL %s %s %s %d %.4f %.4f %.4f %s %s" {*}$key [llength $entries] \
      [expr {$sum / [llength $entries]}] $low $high $low_pin $high_pin]
  }

  # Where the top's tree hands over to each tile: the tile's first clock load
  foreach instance $tile_instances {
    set first ""
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk_smp]] {
      if {[get_property $pin direction] ne "input" || [llength [$pin vertices]] == 0} continue
      dict for {clock sides} [rising_edge_arrivals $pin] {
        if {![dict exists $sides min] || ![dict exists $sides max]} continue
        set mid [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        if {$first eq "" || $mid < [lindex $first 1]} {
          set first [list $clock $mid [get_full_name $pin]]
        }
      }
    }
    if {$first ne ""} {
      puts [format "ENTRY %s %s %.4f %s" $instance {*}$first]
    }
  }
}
