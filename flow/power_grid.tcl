# Power grid and supply connections

source $::env(FLOW_DIR)/load.tcl

read_db $build/2_2_scan.odb
read_constraints $settings(sdc_func)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset] -spacing [dict get $spec spacing] -extend_to_core_ring
}

if {$level eq "pna_tile"} {
  # Tile: rails on Metal1 and TopMetal1 straps up and down, which are the tile's supply pins.
  # The rails drop straight to TopMetal1 through via stacks. Metal5 straps in the logic would
  # block those stacks under every strap pair, so Metal5 carries supply only over the SRAM
  # and is otherwise left to signals.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  strap core TopMetal1 $settings(strap_topmetal1)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # SRAM: Metal5 straps across its upright Metal4 supply pins
  define_pdn_grid -name sram -macro -cells $settings(sram) -voltage_domains CORE \
    -halo [list $settings(macro_halo) $settings(macro_halo)] -grid_over_boundary
  strap sram Metal5 $settings(sram_strap_metal5)
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # Top: rails on Metal1 and TopMetal1 up and down in the logic, TopMetal2 across the whole die
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  strap core TopMetal1 $settings(strap_topmetal1)
  strap core TopMetal2 $settings(strap_topmetal2)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Tiles: their TopMetal1 supply pins join the TopMetal2 straps directly
  define_pdn_grid -name tiles -macro -cells pna_tile -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

  # SRAMs: Metal5 across their Metal4 supply pins, TopMetal1 up to the TopMetal2 straps
  define_pdn_grid -name sram -macro -cells $settings(sram) -voltage_domains CORE \
    -halo [list $settings(macro_halo) $settings(macro_halo)] -grid_over_boundary
  strap sram Metal5 $settings(sram_strap_metal5)
  strap sram TopMetal1 $settings(sram_strap_topmetal1)
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
  add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
}
pdngen

# Top supply pins at the west and east ends of every TopMetal2 strap, where the chip's ring feeds them
if {$level eq "pna_top"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set feed [expr {round($settings(feed_length) * [$block getDbUnitsPerMicron])}]
  set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $top_metal2 || [$box getDX] < [$die dx] / 2} continue
        foreach {x1 x2} [list [$box xMin] [expr {[$box xMin] + $feed}] [expr {[$box xMax] - $feed}] [$box xMax]] {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $top_metal2 $x1 [$box yMin] $x2 [$box yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
    puts "$net_name: [llength [$bterm getBPins]] feed pins on TopMetal2"
  }
}

check_supplies floorplan
save_stage 2_floorplan
