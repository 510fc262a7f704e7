include = "signoff/pna_tile.limits.toml"
design = "designs/pna_tile.json"

[files]
synth = "build/pna_tile/1_synth.v"
odb = "build/pna_tile/6_final.odb"
gds = "build/pna_tile/6_final.gds"

# Scan outputs leave from lockup latches that open on the falling edge, half a
# cycle after the registers, so the outside keeps less of the cycle there
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Tile port budgets: every input goes to a register and every output comes
# from one, so the outside gets 5.0 ns of the cycle and the tile keeps 2.13 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's accumulator SRAMs, which the bench of the tile's instance needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pna_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pna_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan segments, transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus carries the top's 32-bit register word; every tile setting is 16 bits wide, so the upper half is not read"
