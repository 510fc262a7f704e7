include = "signoff/pna_top.limits.toml"
design = "designs/pna_top.json"
patience = 4

[files]
synth = "build/pna_top/1_synth.v"
odb = "build/pna_top/6_final.odb"
gds = "build/pna_top/6_final.gds"

# Scan and test ports, and the clock and reset ports' driver
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "pna_tile"
lef = "build/pna_tile/views/pna_tile.lef"
gds = "build/pna_tile/6_final.gds"
lib = { slow = "build/pna_tile/views/pna_tile_slow.lib", typical = "build/pna_tile/views/pna_tile_typ.lib", fast = "build/pna_tile/views/pna_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pna_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pna_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_smp to clk_fab registers, transparent while the clock is low"
