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
# Rows west of the tiles hold the buffers of the ADC ports beside their pins;
# with the tiles on the core's edge they were placed in the spine, and each
# ADC bus crossed its tile twice where the tile leaves no horizontal track
set settings(port_column) 14.4
# The spine held 715,000 um2 of cells after the tree at 420 um (63%, above
# the plan's 60%); at 480 um it is near 55%, with room for hold buffers
set settings(spine_width) 480.0
set settings(macro_halo) 10.0
# Rows end this far west of the SRAM column, except in the pair channels
# (floorplan_top.tcl). A free strip of 40 um there routed worse at the first
# global route (281 against 0, runs G2 and G3), so it is the keep-out alone.
set settings(sram_column_channel) 10.0
set settings(sram) RM_IHPSG13_2P_256x32_c2_bm_bist
set settings(sram_orientations) {MX R0}
set settings(sram_pair_gap) 170.0
set settings(sram_bank_pattern) {bank\D*(\d+)}
set settings(sram_slice_pattern) {slice\D*(\d+)}

# Octave fences (flow/octave_fences.tcl) are off. With the engine fenced at
# the spine's east edge and each pair channel fenced after a first placement
# (settings engine_module, slice_cell_pattern, engine_walk_fanout,
# engine_fence_width, engine_fence_height and place_fences), global routing
# overflowed more than without them (runs F1 to F3, record Octave placement
# at the top). Placed in the routability mode with the engine fenced in the
# spine 50 or 100 um west of the column, it overflowed more again (412 and
# 1,564, runs G4 and G5, record Routability-driven placement at the top).

# Pins by edge
set settings(pin_layer_horizontal) Metal3
set settings(pin_layer_vertical) Metal2

# Power grid
set settings(strap_topmetal1) {width 2.2 spacing 2.2 pitch 75.6 offset 13.6}
set settings(strap_topmetal2) {width 8.0 spacing 8.0 pitch 60.0 offset 10.0}
set settings(sram_strap_metal5) {width 2.0 spacing 2.0 pitch 12.0 offset 3.0}
set settings(feed_length) 10.0
set settings(sram_strap_topmetal1) {width 2.2 spacing 2.2 pitch 151.2 offset 10.0}

# Routing
set settings(signal_layers) Metal2-TopMetal1
set settings(top_signal_layer) TopMetal1

# Scan
set settings(scan_chains) 8
set settings(scan_flop) sg13g2_sdfrbpq_1
set settings(scan_data_pin) SCD
set settings(scan_enable_pin) SCE
set settings(scan_lockup_cell) sg13g2_dllrq_1
set settings(scan_tie_cell) sg13g2_tiehi
# The scan enable and test mode are left free in the flow, with a short budget
# that leaves their buffer trees the cycle. Held by case analysis, test_mode
# got no port buffer and kept eleven loads on the port, since buffer_ports and
# repair_design pass over a constant net.
set settings(flow_free_ports) {scan_en {clk_smp clk_fab} 1.0 test_mode {clk_smp clk_fab} 1.0}
set settings(scan_head) u_tile3
# Clock domains in chain order, each named by its clock port
set settings(scan_domains) {clk_fab clk_smp}
# The tile segments end in lockup latches at the north tile, beside the clk_fab
# logic, so each chain takes the clk_fab flops first and then climbs down the
# clk_smp logic to the scan ports on the south edge. It crosses clock once.
set settings(scan_end_latch) 0

# Placement
set settings(place_density) 0.60
# Placed for wirelength alone, the octave's engine filled the middle pair
# channels and the global route overflowed at the channels' mouths (runs T3
# to T5); the placer now spreads cells where its route estimate is congested
# and weights the critical nets
set settings(place_options) {-routability_driven -timing_driven}
# The registers that take each SRAM's read data, and any other cell of its
# wrapper, stand beside the macro's pins, so that the data nets stay in the
# pair's channel and none goes round the SRAM column (octave_fences.tcl)
set settings(sram_cells_beside_pins) 1
# Only nets of this many pins or fewer place a wrapper's cell: its data nets
# join it to one macro pin, while its tied reset, clock and scan enable join
# pins along the whole edge
set settings(sram_cell_net_pins) 4
set settings(port_buffer) sg13g2_buf_4
# The shift clock is held at 0 in the functional constraints, so buffer_ports
# passed over it, and the port drove both clock muxes and six diodes, 625 fF
# at 0.96 ns of slew in shift mode (run T12)
set settings(port_buffer_extra) {clk_scan sg13g2_buf_16}
set settings(port_buffer_spacing) 600.0
# Tied pins: at most eight to a tie cell, gathered in 40 um bins
set settings(tie_fanout) {8 40.0}

# Clock tree
# buf_1 stays out of repair: a buf_1 that repair had put on a fanout of eight
# drove 250 fF at 1.58 ns of slew and took 1.36 ns of the worst setup path
# (run T12)
set settings(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set settings(cts_root_buffer) sg13g2_buf_16
set settings(clock_gate_cell) sg13g2_slgcp_1
set settings(cts_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set settings(cts_cluster_size) 8
# The octave SRAMs' interface registers sit behind multiplexers: their clock
# leaf is found through up to two gates, on nets of at most 16 pins
set settings(sram_register_depth) 2
set settings(sram_walk_fanout) 16
set settings(cts_cluster_diameter) 60
set settings(cts_buffer_distance) 100
# The clk_smp trunk (clock_trunk.tcl) starts at its clock mux. Its tiles'
# branch and its top branch each run up and down one edge of the spine, in
# the gap between TopMetal1 supply straps nearest to this far inside the edge.
set settings(trunk_driver) u_smp_clock_mux/u_cell/X
set settings(trunk_edge_inset) 8.0
set settings(cts_block_clock_pins) {u_tile0/clk_smp u_tile1/clk_smp u_tile2/clk_smp u_tile3/clk_smp}
set settings(cts_trunk_buffer) sg13g2_buf_16
# Targets at the slow corner on placement parasitics: each tile clock pin
# at 2.44 ns, the 5.1 ns target less the tile's own 2.693 ns (run R14) with
# 0.03 ns to spare, and the mean of the top's clk_smp registers at 5.1 ns,
# each plus the amount by which this stage's estimate on Metal3 reads later
# than the extracted routes: 0.435 ns at the tile pins and 0.34 ns at the
# registers on T31's tree. Chain buffers come in steps of about 0.12 ns, and
# at 5.47 ns the common chain took one too many, for a routed mean of 5.224 ns
# (run T33).
set settings(cts_block_target) 2.875
set settings(trunk_register_target) 5.40
set settings(trunk_balance_rounds) 3
# Mean register arrival at the slow corner, by clock and root driver. In
# shift mode clk_scan drives both trees from their muxes, which it reaches at
# nearly the same time, so clk_fab is aimed at the same delay from its mux
# as clk_smp. The clk_smp port reaches its mux 0.4 ns later than the clk_fab
# port reaches its own (0.70 and 0.30 ns, run T12). With the clk_fab
# registers at 1.2 ns, 3.2 ns before the clock's mean, port skew and output
# hold failed in shift mode and the handshake's paths between the trees
# missed hold by 3.07 ns (run T10); at 5.1 ns they sat 1.6 ns after the shift
# clock's reference register and hold from the AHB inputs missed by 0.63 ns
# in shift mode (T12's route with its ECO).
set settings(cts_insertion) {clk_fab u_fab_clock_mux/u_cell/X 4.7}
set settings(cts_chain_buffer) sg13g2_buf_4
set settings(cts_chain_spacing) 6.0
set settings(cts_split_buffer) sg13g2_buf_8
set settings(cts_chain_step) 0.12
set settings(cts_chain_limit) 60
# Leaf sinks within a box of 200 um half perimeter: a leaf of eight registers
# spanned 690 um, and eight register clock pins had up to 221 ps of slew at the
# typical corner, against sign-off's 150 ps (run T12)
set settings(cts_leaf_span) 200.0
set settings(late_derate) 1.05
set settings(hold_margin) 0.05

# Routing and fill. Clock nets above the leaves are asked onto Metal5 and
# TopMetal1, the only layers that cross the SRAM column (Metal5 across,
# TopMetal1 up and down); the leaves stay on the signal layers. With Metal2
# to TopMetal1 the global route took 29 clock nets round the column, the
# octave's gated branch with 1,828 um of wire for 482 um (run T20). Note
# that the router's layer assignment moves a net below this range wherever
# the range has no room, and keeps the lower layer for the rest of that net:
# the trunk's upright runs came out mostly on Metal4 (run C3).
set settings(clock_layers) Metal5-TopMetal1
# The tree stage estimates every clock net with Metal3's RC. Estimated on
# Metal5 and TopMetal1, the gated branches that reach several regions came
# out up to 0.32 ns later than the mean against their estimate, and others
# 0.17 ns earlier, so the tree balanced at this stage spread over 0.84 ns
# routed (run T31). On Metal3 the same tree's groups read between 0.11 ns
# earlier and 0.18 ns later than the mean against the extracted routes.
set settings(clock_wire_layer) Metal3
# Hold is left to the ECO on the extracted routes
set settings(groute_hold_repair) 0
# After repair, only the changed nets are routed again (route.tcl)
set settings(groute_incremental) 1
# Global-route derating by layer (route.tcl): 25% of Metal3 and 5% of Metal4
# and Metal5, against half and 15% in the tile. The west mouth of each
# middle pair channel carries 550 to 585 nets to the spine, and the router's
# result there had no margin (record Routing at the top):
# - With Metal3 at half, two trees that differ in one mirrored cell ended
#   their first global route with 0 and 181 of overflow (runs G2 and T6).
# - At 35% four trees routed without overflow (runs E1, E3 to E5), but only
#   by sending 36,000 gcell edges over the SRAMs on TopMetal1, where the
#   detailed router stalled (runs T7, T8).
# - With TopMetal1's tracks at its true pitch (floorplan_top.tcl), 35%
#   left 101 at the mouths (run T9); 25% with 5% on Metal4 and Metal5 left
#   none (run E9).
set settings(groute_adjustments) {Metal2 0.65 Metal3 0.25 Metal4-Metal5 0.05}
set settings(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set settings(route_threads) 6
set settings(antenna_rounds) 3
set settings(antenna_cell) sg13g2_antennanp
# Repair after global routing keeps wider margins than the tile's 15% and 10%:
# 44 output pins came out up to 42% over their 300 fF limit at sign-off's
# slow corner (run T12)
set settings(groute_repair_margins) {40 25}
# Slew bound for repair at placement and after global routing, and setup
# margin after global routing. Extracted, setup read -1.649 ns where the
# global route's estimate had left 0.000 ns (run T13): the worst path, a
# clock gate's enable in the octave engine, ran through four nets of 233 to
# 273 fF at up to 1.72 ns of slew, one of them on a buf_1 from the timing-
# driven placement.
set settings(repair_max_transition) 1.0
set settings(groute_setup_margin) 0.3
# The ECO keeps setup margin for the nets it routes again, holds the cells it
# does not change in place, and repairs hold in the shift clock's domain too
# (eco.tcl). After T12's ECO, routed again, setup fell from 0.000 ns to
# -0.461 ns, and shift hold missed by 1.014 ns on the AHB handshake.
set settings(eco_setup_margin) 0.1
set settings(eco_hold_margin) 0.1
set settings(eco_hold_setup_margin) 0.1
set settings(eco_lock_unchanged) 1
set settings(eco_shift_clock) {clk_scan 40.0 0.05 {clk_smp clk_fab}}
set settings(eco_shift_ports) {{adc* res_ready ahb_h* scan_in*} {res_* ahb_h* scan_out*}}
# SRAM inputs over 0.45 ns at the slow corner get a buffer of their own in
# the ECO: the fast corner's limit is 0.64 of the slow one's, and the pins'
# slews there came out 0.68 of the slow ones (run T15)
set settings(eco_macro_pin_slew) 0.45
set settings(eco_macro_pin_buffer) sg13g2_buf_4
set settings(eco_driver_slew) 0.4
set settings(eco_driver_buffer) sg13g2_buf_4
# A third round repairs hold alone, to 0.03 ns, on the second round's
# extraction (eco.tcl): after T23's second round one scan path missed hold
# by 0.001 ns at the fast corner.
set settings(eco_hold_round) {5_3_eco 0.03}
# The ECO's own tie cells (settings eco_tie_fanout, eco.tcl) stay off: made
# after the extraction was read, they left the repair timing on wire-load
# models (EST-0027), and its delay cells on the scan enable's buffer tree
# took setup to -2.722 ns (run T11). Tie nets are split at placement
# instead (settings tie_fanout).
set settings(sram_hold_margin) 0.15
