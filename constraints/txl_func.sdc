# TXL functional mode

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test inputs
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/txl_common.sdc

# Scan ports
# The chains carry no data in func. A nominal 100 ps outside delay keeps each port's path timed
# against clk, so a chain end placed far from its pin still shows.
set_input_delay {*}$core_clock -max 100 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Clock domain crossings
source constraints/txl_crossings.sdc
