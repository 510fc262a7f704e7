# Scan chains stitched by location after global placement

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_1_global.odb
read_constraints $settings(sdc_func)
set block [ord::get_db_block]
set chains $settings(scan_chains)

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(scan_flop)} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  stop_flow "only $count scan flops for $chains chains"
}

# Chain i takes the i-th strip of flops from the west and climbs it from south to north,
# sweeping each band of rows east and west in turn.
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set strip_size [expr {int(ceil(double($count) / $chains))}]
set by_x [lsort -integer -index 1 $flops]
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$settings(scan_head) eq {}} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set head [[$block findInst $settings(scan_head)] findITerm "scan_out\[$chain\]"]
    if {[$head getNet] eq "NULL"} {
      $head connect [odb::dbNet_create $block "$settings(scan_head)_scan_out_$chain"]
    }
    set previous [$head getNet]
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm $settings(scan_data_pin)] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low; the tie cell goes and the last flop drives the port
  set old [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous
  puts $report "chain $chain: [llength $ordered] flops to scan_out\[$chain\]"
}
close $report

check_constrained
estimate_parasitics -placement
save_stage 3_2_stitch
