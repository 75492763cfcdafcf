# Cowrie-AED sign-off configuration
include = "signoff/cowrie_aed.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cowrie_aed.v"
def = "build/final/cowrie_aed.def"
gds = "build/final/cowrie_aed.gds"

[[mode]]
name = "func_3g"
sdc = ["constraints/func_3g.sdc"]

[[mode]]
name = "func_hd"
sdc = ["constraints/func_hd.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
