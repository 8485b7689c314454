# Global routing and clock tuning

source flow/stages/setup.tcl
open_stage $results/cts/4_2_cts_repair.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Take the non-default rules off the clock nets
# Incremental routing during the repair below stopped on a gated clock root with its rule
# (GRT-0183, heap underflow during 3D maze routing), so clock nets route with the default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Set layers and derating
set_routing_layers -signal M2-M7 -clock M4-M7
# A derating of 0.25 left 38 gcells over capacity in a column of the staging band, and nets that
# detoured round it gave -505 ps before repair. At 0.20 the router ends with none.
set_global_routing_layer_adjustment M2-M7 0.20
set_macro_extension 2

# Route
# The router keeps what overflow its congestion iterations leave, so that the tuning and the
# repairs can still run, and lists the congested gcells in the report.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_1_congestion_tuning.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_tuning

source flow/stages/legalize.tcl

# Tune the clock tree against the routed wires
# The tree is tuned first, so that the repairs that follow work against the clock that the block
# keeps. In run R the tuning came after the repairs and moved the arrivals enough to leave hold at
# -30.1 ps at FF. The repairs have a session of their own (stage grt_repair), because in the
# session of the tuning repair_timing stops on EST-0104 (inconsistent parasitics state) after the
# tuning's resizes, inside and outside an incremental session.
global_route -start_incremental
source flow/stages/clock_tune.tcl
tune_clock_tree -global_routing
# Resized clock cells overlap their neighbours, and two of them can overlap each other, so they
# are legalized free.
legalize 0
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_clock_tuning.rpt
check_placement -verbose

# Route again and tune once more
# The repair stage routes the whole block again, and on routes built after the first tuning
# some taps arrived 15 ps later than that tuning saw, so the tuning is repeated on fresh routes.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_1_congestion_retune.rpt
estimate_parasitics -global_routing
global_route -start_incremental
tune_clock_tree -global_routing
legalize 0
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_clock_retuning.rpt
check_placement -verbose

save_stage $results/route/5_1_tuned.odb
