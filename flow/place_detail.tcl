# Electrical and setup repair, detailed placement and the placed timing report

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_2_stitch.odb
read_constraints $settings(sdc_func)
source $kit/setRC.tcl
set_routing_layers -signal $settings(signal_layers)

# A buffer at every port, so that no port meets logic directly. The default
# buf_1 left 60 fF port wires at 0.4 ns slew and slowed the wires beyond a
# tile's edge, so the port buffers are sized for the spine.
buffer_ports -buffer_cell $settings(port_buffer)
global_connect

# Slew, capacitance and fanout repair
estimate_parasitics -placement
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_design -max_wire_length 800
global_connect

# Legal rows
legalize_placement

# Setup repair with ideal clocks, then legal rows again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
legalize_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_supplies

# Timing: WNS and TNS per clock, then the worst paths
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.txt

save_stage 3_place
