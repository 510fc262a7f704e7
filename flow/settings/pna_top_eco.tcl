# pna_top settings for the ECO of release 1.2, on top of release 1.1's

source $::env(FLOW_DIR)/settings/pna_top.tcl

# Patch
# The new register is clocked and stitched inside the register unit. Scan
# ports are not compared, since synthesis ties the outputs low.
set settings(eco_unit) u_regs/
set settings(eco_inserted_ports) {scan_in* scan_out*}

# Repair of the patch's endpoints
set settings(eco_hold_cell) sg13g2_dlygate4sd1_1
