# TXL clock domain crossings in functional mode

# clk and pclk are asynchronous in func. Every path between them is listed below, bounded to
# one core period without clock latency, and freed of its hold check, which has no meaning
# across unrelated clocks. No clock group is declared, so a path missing here is still timed.

# pclk to clk: synchronizer first stages
set core_sync_stages [get_pins {u_core_regs.u_link_enable_sync.stage1*/D u_core_regs.u_request_sync.stage1*/D}]
# LINK_EN and the counter request enter two-flop synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_stages
# No hold check into an asynchronous synchronizer stage.
set_false_path -hold -from [get_clocks pclk] -to $core_sync_stages

# pclk to clk: configuration and counter request
set held_config [get_cells {u_regs.credit_snp* u_regs.credit_rsp* u_regs.credit_wb*
    u_regs.retry_limit* u_regs.ack_timeout* u_regs.inject_config*
    u_regs.request_clear* u_regs.request_select* u_regs.request_mask*}]
# These registers are written only while LINK_EN is low or no request is pending, and the core
# reads them only after the rise of the synchronized LINK_EN or request.
set_max_delay 943 -ignore_clock_latency -from $held_config -to [get_clocks clk]
# No hold check on data that is held while the core samples it.
set_false_path -hold -from $held_config -to [get_clocks clk]

# clk to pclk: status synchronizer first stages
set apb_sync_stages [get_pins u_regs.u_status_sync.stage1*/D]
# Core reset, link state, data fault and the counter acknowledge enter two-flop synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_stages
# No hold check into an asynchronous synchronizer stage.
set_false_path -hold -from [get_clocks clk] -to $apb_sync_stages

# clk to pclk: counter snapshot
set snapshot [get_cells u_core_regs.snapshot*]
# The snapshot is loaded before the acknowledge rises and is held until the request falls.
set_max_delay 943 -ignore_clock_latency -from $snapshot -to [get_clocks pclk]
# No hold check on data that is held while the APB side samples it.
set_false_path -hold -from $snapshot -to [get_clocks pclk]

# Scan lockup latches
# The latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    # A chain that changes clock domain passes a lockup latch, which joins clk and pclk in func
    # too. That path carries data only while scan_en is high, so it gets the crossing bound.
    set_max_delay 943 -ignore_clock_latency -from $lockup_latches
    # No hold check across unrelated clocks; shift mode times this path with one waveform.
    set_false_path -hold -from $lockup_latches
}
