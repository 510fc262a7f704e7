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
set settings(scan_head) {}

# Placement
set settings(place_density) 0.65
