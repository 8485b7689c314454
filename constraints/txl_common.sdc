# TXL constraints shared by every mode

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have one timing view for every corner, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Agent ingress
set agent_inputs [get_ports -filter "direction == input" agt_*]
set agent_outputs [get_ports -filter "direction == output" agt_*]
set_input_delay {*}$core_clock -max 380 $agent_inputs
set_input_delay {*}$core_clock -min 0 $agent_inputs
set_output_delay {*}$core_clock -max 380 $agent_outputs
set_output_delay {*}$core_clock -min 0 $agent_outputs

# Receive-side returns
set_input_delay {*}$core_clock -max 425 [get_ports rxs_*]
set_input_delay {*}$core_clock -min 0 [get_ports rxs_*]

# PHY egress
set_input_delay {*}$core_clock -max 470 [get_ports phy_stall]
set_input_delay {*}$core_clock -min 0 [get_ports phy_stall]
set_output_delay {*}$core_clock -max 470 [get_ports {phy_flit_valid phy_flit*}]
set_output_delay {*}$core_clock -min 0 [get_ports {phy_flit_valid phy_flit*}]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous and each reaches only the first stage of its own two-flop
# synchronizer. Each is given to its own clock with no outside delay, so the path has a start.
set core_reset_stage [get_pins u_core_reset_sync.stage1*/D]
set apb_reset_stage [get_pins u_apb_reset_sync.stage1*/D]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound the core reset wire to one core period, whatever the clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# No hold check on an asynchronous input into its synchronizer.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# Bound the APB reset wire to one core period, whatever the clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stage
# No hold check on an asynchronous input into its synchronizer.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stage
