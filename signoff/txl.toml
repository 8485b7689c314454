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

# Workload seeds beyond the twelve runs of design.json. In each, a header
# without data waits for a window refill just after a pop. In seed 921 the
# snoops are alone, and in seed 1035 a response passes two held responses
# with data.
[[extra_bench]]
top = "txl_tb"
files = ["tb/txl_tb_pkg.sv", "tb/txl_tb_agent.sv", "tb/txl_tb_partner.sv", "tb/txl_tb_scoreboard.sv", "tb/txl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=921", "+test=workload +seed=1035"]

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

# Hand-off views, written by make views and copied into views/ by make update-views
[[rebuilt]]
committed = "views/txl.lef"
built = "build/txl/views/txl.lef"

[[rebuilt]]
committed = "views/txl_ss.lib"
built = "build/txl/views/txl_ss.lib"

[[rebuilt]]
committed = "views/txl_tt.lib"
built = "build/txl/views/txl_tt.lib"

[[rebuilt]]
committed = "views/txl_ff.lib"
built = "build/txl/views/txl_ff.lib"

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

# Read data bits above the ID
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[21]", "apb_prdata[23]",
         "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "only ID (0x54584C01) has bits above 15, and these bits are 0 in it, so they read 0 from every register"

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


# Resets, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is an outside asynchronous pin"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is an outside asynchronous pin"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the APB side sees the synchronized core reset through its status synchronizer"

# Levels and the four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_enable", "u_regs.request", "u_core_regs.acknowledge", "u_core_regs.data_fault", "u_core_regs.link_active", "u_retry.link_failed"]
reason = "LINK_EN, the counter request and acknowledge, and the core status bits are levels that change only after the other side has seen the last change"

# Held data qualified by those synchronizers
[[crossing]]
scheme = "qualified"
from = ["u_regs.credit_snp", "u_regs.credit_rsp", "u_regs.credit_wb", "u_regs.retry_limit", "u_regs.ack_timeout", "u_regs.inject_config"]
reason = "configuration is written only while LINK_EN is low and the core copies it on the rise of the synchronized LINK_EN"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_select", "u_regs.request_clear", "u_regs.request_mask"]
reason = "the request fields are held from before the request rises until the synchronized acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot"]
reason = "the snapshot is loaded before the acknowledge rises and is held until the request falls"

# Feed points on the M7 straps, one a rail on a 50 um bump grid.
# Generated by scripts/power_sources.py from the power-grid database (make power-sources).
[power]
sources.VDD = [["M7", 23.0, 25.0], ["M7", 23.0, 75.0], ["M7", 23.0, 125.0], ["M7", 75.8, 25.0], ["M7", 75.8, 75.0], ["M7", 75.8, 125.0], ["M7", 123.8, 25.0], ["M7", 123.8, 75.0], ["M7", 123.8, 125.0], ["M7", 176.6, 25.0], ["M7", 176.6, 75.0], ["M7", 176.6, 125.0], ["M7", 219.8, 25.0], ["M7", 219.8, 75.0], ["M7", 219.8, 125.0]]
sources.VSS = [["M7", 27.16, 25.0], ["M7", 27.16, 75.0], ["M7", 27.16, 125.0], ["M7", 75.16, 25.0], ["M7", 75.16, 75.0], ["M7", 75.16, 125.0], ["M7", 123.16, 25.0], ["M7", 123.16, 75.0], ["M7", 123.16, 125.0], ["M7", 175.96, 25.0], ["M7", 175.96, 75.0], ["M7", 175.96, 125.0], ["M7", 223.96, 25.0], ["M7", 223.96, 75.0], ["M7", 223.96, 125.0]]
