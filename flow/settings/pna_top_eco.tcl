# pna_top settings for the ECO of release 1.2, on top of release 1.1's

source $::env(FLOW_DIR)/settings/pna_top.tcl

# Patch
# The new register is clocked and stitched inside the register unit. Scan
# ports are not compared, since synthesis ties the outputs low.
set settings(eco_unit) u_regs/
set settings(eco_inserted_ports) {scan_in* scan_out*}

# Repair of the patch's nets and endpoints. On the route stage's database
# the patch's a22oi_1 and nand4_1 drove 0.1 pF at up to 1.9 ns of slew on
# the placement estimate, and STATUS bit 20's read path missed setup by
# 0.472 ns. A bound of 0.5 ns buffered 22 of the patch's nets, more than its
# targets allow for (run X1). At the flow's 1.0 ns the last gates of ID bit
# 1's cone drove 0.1 pF at 1.15 ns of extracted slew, and response_value[1]
# missed setup by 0.350 ns (run X3).
set settings(eco_net_slew) 0.75
set settings(eco_max_fanout) 8
set settings(eco_hold_cell) sg13g2_dlygate4sd1_1
