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

# Trimmed platform, derived at build time by flow/platform/trim_stack.py
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/platform/asap7_m7/lef/fakeram_256x128.lef",
       "build/platform/asap7_m7/lef/fakeram7_64x256.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock domain passes a DLLx1 lockup latch"

# Header bits that the block rewrites
[[allow]]
what = "unread_input"
names = ["agt_snp_hdr[63]", "agt_snp_hdr[62]", "agt_snp_hdr[61]",
         "agt_rsp_hdr[63]", "agt_rsp_hdr[62]",
         "agt_wb_hdr[63]", "agt_wb_hdr[62]", "agt_wb_hdr[61]"]
reason = "the block writes the class code and, except for responses, the data flag of every header slot"

# APB bits outside the register map
[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no register is wider than 16 bits"

# Scan mode
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every flop is a scan flop and no test mux depends on it; the port is kept for the socket's test controller"

# Scan ports in func, where scan_en holds every chain still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Functional ports in shift keep their func budgets
[[timing.port]]
name = "agt_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rxs_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
