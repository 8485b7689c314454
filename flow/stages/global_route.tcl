# Global routing and repair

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
# The router keeps what overflow its congestion iterations leave, so that the repair below can
# still run, and lists the congested gcells in the report.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/5_1_before_repair_setup.rpt

# Legalize, with a wider search where the default fails
# One repair buffer found no free site within the default 500 sites and 100 rows (DPL-0036).
# The clock cells stay where they are, so the tuned tree keeps its wires.
proc legalize {{hold_clock 1}} {
    set clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$hold_clock} break
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend clock_cells $inst
                $inst setPlacementStatus FIRM
                break
            }
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $clock_cells { $inst setPlacementStatus PLACED }
    if {$failed} {
        puts "legalizing again with a wider search and the clock cells free: $message"
        detailed_placement -max_displacement {1000 200}
    }
}

# Repair setup, then hold at both corners
# Routed wires are slower than the placement estimate, so timing is repaired again with routed
# parasitics. Slew and capacitance are not repaired here. repair_design added 110 buffers on 80
# nets, and after legalization and incremental routing setup fell from -71.1 to -108.5 ps.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# Tune the clock tree against the routed wires
# The tuning comes after the repair, because repair_timing stopped on EST-0104 (inconsistent
# parasitics state) after the tuning's resizes, inside and outside an incremental session.
global_route -start_incremental
source flow/stages/clock_tune.tcl
tune_clock_tree -global_routing
# Resized clock cells overlap their neighbours, and two of them can overlap each other, so they
# are legalized free.
legalize 0
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_clock_tuning.rpt
check_placement -verbose

# Keep the routed estimate for the clock tree report
estimate_parasitics -global_routing -spef_file $results/route/5_1_global_route.spef
report_stage 5_1_global_route
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/5_1_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/5_1_worst_hold.rpt

# Check antennas
# ASAP7 has no antenna rules and no diode cell, so there is nothing to repair. repair_antennas
# also dropped the global routes here, and the parasitic estimate after it failed (EST-0005).
check_antennas -report_file $reports/5_1_antenna.rpt

save_stage $results/route/5_1_global_route.odb
