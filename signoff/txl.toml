# TXL sign-off configuration

include = "signoff/txl.limits.toml"
design = "design.json"

[files]
synth = "build/txl/synth/1_synth.v"
odb = "build/txl/final/6_final.odb"
gds = "build/txl/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txl_shift.sdc"]

# SRAM simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into eight chains after placement"
