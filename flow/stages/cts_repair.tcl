# Timing repair after the clock tree

source flow/stages/setup.tcl
open_stage $results/cts/4_1_scan_order.odb 0

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 4_2_before_repair

# Repair slew and capacitance left by the tree
# The scan controls are held constant by the SDC, so the resizer sees no slew on them, and one
# BUFx2 drove all 7,771 SE pins (124 ns at the pins in shift). Their case analysis is lifted for
# the repair and set again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
# An endpoint that buffering cannot reach, such as a gate enable launched from a late gated
# register, held the first setup pass for over ten minutes, so the passes are bounded.
# The hold margin covers the gap between estimated and extracted parasitics.
repair_timing -setup -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp

# Free the delay cells for hold repair
# Every SRAM input needs about 50 ps of hold, and plain buffers hit the 20% buffer limit at
# 10,702 buffers (RSZ-0060) with misses left. The HB cells are barred only by the platform's
# *xp* pattern, and each gives several buffers' delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# The cells are mirrored in a stage of its own (cts_mirror.tcl)
save_stage $results/cts/4_2_repair.odb
