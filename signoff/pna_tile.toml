include = "signoff/pna_tile.limits.toml"
design = "designs/pna_tile.json"

[files]
synth = "build/pna_tile/1_synth.v"
odb = "build/pna_tile/6_final.odb"
gds = "build/pna_tile/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
