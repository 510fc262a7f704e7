# pna_top flow settings, by stage

# Views
set settings(kit_macros) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set settings(block_lefs) build/pna_tile/views/pna_tile.lef
set settings(block_libs) build/pna_tile/views/pna_tile_@CORNER@.lib
set settings(sdc_func) constraints/pna_top/func.sdc
set settings(sdc_shift) constraints/pna_top/shift.sdc

# Floorplan
set settings(core_margin) {14.88 15.12}
set settings(tile_orientation) R0
set settings(tile_channel) 18.9
set settings(spine_width) 300.0
set settings(macro_halo) 10.0
set settings(sram) RM_IHPSG13_2P_256x32_c2_bm_bist
set settings(sram_orientations) {MX R0}
set settings(sram_pair_gap) 100.0
set settings(sram_bank_pattern) {bank\D*(\d+)}
set settings(sram_slice_pattern) {slice\D*(\d+)}

# Pins by edge
set settings(pin_layer_horizontal) Metal3
set settings(pin_layer_vertical) Metal2

# Power grid
set settings(strap_topmetal1) {width 2.2 spacing 2.2 pitch 75.6 offset 13.6}
set settings(strap_topmetal2) {width 8.0 spacing 8.0 pitch 60.0 offset 10.0}
set settings(sram_strap_metal5) {width 2.0 spacing 2.0 pitch 12.0 offset 3.0}
set settings(feed_length) 10.0
set settings(sram_strap_topmetal1) {width 2.2 spacing 2.2 pitch 37.8 offset 10.0}

# Routing
set settings(signal_layers) Metal2-TopMetal1
set settings(top_signal_layer) TopMetal1

# Scan
set settings(scan_chains) 8
set settings(scan_flop) sg13g2_sdfrbpq_1
set settings(scan_data_pin) SCD
set settings(scan_enable_pin) SCE
set settings(scan_head) u_tile3

# Placement
set settings(place_density) 0.60
