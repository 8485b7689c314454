# TXL transmit link layer: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.943

# Core clock at 1.06 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# APB clock in every mode, and both clocks in scan shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Agent ingress, adjacent
[[timing.port]]
name = "agt_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Receive-side ack, nack and credit return
[[timing.port]]
name = "rxs_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# Egress flit and stall, across the port
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# APB at 40% of its period
[[timing.port]]
name = "apb_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 3 mW assumed for each SRAM
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Throughput and fill from the workload run
[[goal]]
figure = "bench_flit_rate"
min = 1.0

[[goal]]
figure = "bench_slot_fill"
min = 2.7

# Uncontended header latency in cycles
[[goal]]
figure = "bench_header_latency"
max = 7

# Six SRAM macros at full size
[[goal]]
figure = "macro_area_um2"
min = 9033

# Outline fixed at RTL freeze: 52% starting utilization, 1.6:1 (226.368 x 141.48 um)
[[goal]]
figure = "die_area_um2"
max = 32100
