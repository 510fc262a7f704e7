# Scan replacement, ahead of the power grid

source $::env(FLOW_DIR)/load.tcl

read_db $build/2_1_floorplan.odb
read_constraints $settings(sdc_func)

set_dft_config -max_chains $settings(scan_chains) -clock_mixing no_mix
report_dft_config
scan_replace

# Every flop must now be a scan flop
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  stop_flow "[llength $plain] flops were not replaced, first [lindex $plain 0]"
}
# Scan enable to every scan flop now, so that placement sees the net; scan data is stitched after placement
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(scan_flop)} continue
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "Scan flops: $scan_flops"

save_stage 2_2_scan
