# pna_tile flow settings, by stage

# Views
set settings(kit_macros) {RM_IHPSG13_1P_256x32_c2_bm_bist}
set settings(block_lefs) {}
set settings(block_libs) {}
set settings(sdc_func) constraints/pna_tile/func.sdc
set settings(sdc_shift) constraints/pna_tile/shift.sdc

# Floorplan
set settings(utilization) 0.54
set settings(utilization_tolerance) 0.02
set settings(aspect) 0.5
set settings(core_margin) {7.68 7.56}
set settings(macro_halo) 10.0
set settings(sram) RM_IHPSG13_1P_256x32_c2_bm_bist
set settings(sram_orientation) R0

# Pins by edge
set settings(pins_west) {adc_data* adc_strobe}
set settings(pins_east) {clk_smp rst_smp_n cfg_* freq_* phase_* status*}
set settings(pins_south) {scan_in* scan_en test_mode}
set settings(pins_north) {scan_out*}
set settings(pin_layer_horizontal) Metal3
set settings(pin_layer_vertical) Metal2

# Power grid
set settings(grid_pin_layer) TopMetal1
set settings(strap_topmetal1) {width 3.0 spacing 3.0 pitch 75.6 offset 13.6}
set settings(sram_strap_metal5) {width 2.0 spacing 2.0 pitch 12.0 offset 3.0}

# Routing
set settings(signal_layers) Metal2-Metal5
set settings(top_signal_layer) Metal5

# Scan
set settings(scan_chains) 8
set settings(scan_flop) sg13g2_sdfrbpq_1
set settings(scan_data_pin) SCD
set settings(scan_enable_pin) SCE
set settings(scan_lockup_cell) sg13g2_dllrq_1
set settings(scan_tie_cell) sg13g2_tiehi
# The scan enable is left free in the flow, with a short budget that leaves its
# buffer tree the cycle. test_mode stays at 0 as in the functional mode: free,
# it opened the port paths behind the reset and clock multiplexers to repair.
set settings(flow_free_ports) {scan_en clk_smp 1.0}
set settings(scan_head) {}
# Clock domains in chain order, each named by its clock port
set settings(scan_domains) {clk_smp}
# Every segment ends in a lockup latch, since the next tile clocks its first
# flop from a tree of its own
set settings(scan_end_latch) 1

# Placement
set settings(place_density) 0.65
set settings(port_buffer) sg13g2_buf_4

# Clock tree
set settings(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set settings(cts_root_buffer) sg13g2_buf_16
set settings(clock_gate_cell) sg13g2_slgcp_1
set settings(cts_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set settings(cts_cluster_size) 8
set settings(cts_cluster_diameter) 60
set settings(cts_buffer_distance) 100
# Mean register arrival at the slow corner, by clock and root driver
set settings(cts_insertion) {clk_smp clk_smp 2.7}
set settings(cts_block_clock_pins) {}
set settings(cts_chain_buffer) sg13g2_buf_4
set settings(cts_chain_spacing) 6.0
set settings(cts_split_buffer) sg13g2_buf_8
set settings(cts_chain_step) 0.12
set settings(cts_chain_limit) 40
set settings(late_derate) 1.05
set settings(hold_margin) 0.05

# Routing and fill
set settings(clock_layers) Metal2-Metal5
set settings(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set settings(route_threads) 6
set settings(antenna_rounds) 3
set settings(antenna_cell) sg13g2_antennanp
set settings(eco_setup_margin) 0.05
set settings(eco_hold_margin) 0.1
set settings(sram_hold_margin) 0.15
