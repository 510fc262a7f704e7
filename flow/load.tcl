# Session set-up common to every OpenROAD stage

set level $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_VIEWS)
set_thread_count 6

if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $::env(FLOW_DIR)/settings/$level.tcl
}

# Views
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $settings(kit_macros) {
  read_lef $sram_views/lef/$macro.lef
}
foreach lef $settings(block_lefs) {
  read_lef $lef
}
# Liberty of one corner, slow unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach macro $settings(kit_macros) {
  read_liberty $sram_views/lib/${macro}_$sram_corner.lib
}
foreach lib $settings(block_libs) {
  read_liberty [string map [list @CORNER@ $corner] $lib]
}

# Checks that stop the flow

proc stop_flow {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_constraints {sdc} {
  tee -variable ::sdc_log -quiet [list read_sdc $sdc]
  puts $::sdc_log
  if {[regexp {(Warning|Error|WARNING|ERROR)[^\n]*} $::sdc_log problem]} {
    stop_flow "constraint file $sdc: $problem"
  }
}

# Before the chains are stitched, the open scan data pins of scan flops are the only endpoints allowed to stay unconstrained.
proc check_constrained {{scan_stitched 1}} {
  global settings
  set problems 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $error 1 end] {
      if {!$scan_stitched && [regexp "/$settings(scan_data_pin)\$" $object]
          && [get_nets -quiet -of_objects [get_pins $object]] in {{} NULL}} continue
      lappend objects $object
    }
    if {[llength $objects]} {
      puts "[lindex $error 0]"
      foreach object [lrange $objects 0 19] {
        puts "  $object"
      }
      incr problems
    }
  }
  if {$problems} {
    stop_flow "timing check found unconstrained or unclocked logic"
  }
  tee -variable ::unconstrained -quiet {report_checks -unconstrained -path_delay max -group_path_count 1}
  if {!$scan_stitched} {
    return
  }
  if {[string match "*Path is unconstrained*" $::unconstrained]} {
    puts $::unconstrained
    stop_flow "unconstrained timing endpoints"
  }
}

proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        stop_flow "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result] || $result == 0} {
      stop_flow "power grid check failed on $net"
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      stop_flow "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      stop_flow "macro $name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stop_flow "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop_flow "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
