# TXL scan shift mode

# Clocks
# The tester drives clk and pclk from one source in shift, so both have one waveform and no
# clock group. Paths between them, the lockup latches among them, are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test inputs
# Shift holds scan_en and scan_mode high for the whole mode.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/txl_common.sdc

# Scan ports
set_input_delay {*}$core_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Functional data inputs and clock-gate enables
# With scan_en high every SDFH flop loads SI and every ICG passes the clock whatever ENA holds, so
# nothing that arrives at a D or ENA pin is captured in shift. OpenSTA still checks hold there,
# because the kit's Liberty gives those checks no condition on SE, and the held configuration
# crossing from pclk to clk showed up to 207 ps of hold misses that cannot occur. Only hold from
# pclk registers is cut. Setup stays timed, which keeps every crossing bounded, and ports and
# scan paths keep their hold. make check-scan shows every flop of the eight chains loading SI,
# and SE of all 78 gates on scan_en.
set pclk_registers [all_registers -clock pclk -cells]
set_false_path -hold -from $pclk_registers -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == D"]
set_false_path -hold -from $pclk_registers -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
