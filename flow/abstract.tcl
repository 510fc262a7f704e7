# Hand-off views of the routed tile for the top, one corner a session

source $::env(FLOW_DIR)/load.tcl

read_db $build/6_final.odb
read_corner_parasitics $build/6_final.spef

# Clock and mode only: port delays would be folded into the arcs, and a driving
# cell on the clock port would be counted into every arc of the view. The tree
# is built, so the arcs carry the tile's own insertion delay.
create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
set_propagated_clock [get_clocks clk_smp]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
