# Repair against the tuned tree, with routed parasitics

source flow/stages/setup.tcl
open_stage $results/route/5_1_tuned.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Route again from the tuned database
# The repairs run in a session of their own, because after the tree's tuning repair_timing stops
# on EST-0104 (inconsistent parasitics state) in the tuning's session. The global routes are built
# again with the settings of the global_route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
set_macro_extension 2
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/5_1_before_repair_setup.rpt
source flow/stages/legalize.tcl

# Repair slew and capacitance, then setup
# Routed wires are slower and longer than the placement estimate. Without this repair the routed
# block of run R missed the 320 ps slew limit on 225 pins at SS (0.611 ns on a 26-load select net
# into a write-back SRAM's data mux), so slew and capacitance are repaired here with a margin for
# the extraction.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# Repair hold at both corners
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_hold.rpt

# Repair setup again, keeping the hold buffers
# In the first trial of this order (test G) the setup repair ended at +0.1 ps, and after the hold
# repair, legalization and incremental routing the stage read -38.8 ps at SS. The paths are
# repaired once more with the buffers left in place, so that no hold buffer is taken out.
estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_setup.rpt

# Repair slew and capacitance again
# The repairs above leave some nets over the margin again. In test N5 a 31 fF net of the ingress
# beats across the staging band read 311 ps at SS against the 267 ps that the margin allows, and
# 349 ps extracted, and the buffer that the repair on the routed block then added stopped its
# router on DRT-1231 at a new pin in each of four attempts (run N6).
#
# Every signal net of more than 64 loads is also split: the half of its loads farther from the
# driver gets a buffer at their centre. A 95-load select net read 223 ps here and 324 ps at FF
# extracted (run N6), beyond any margin. A global fanout limit of 48 in this repair instead
# left setup at -583 ps.
estimate_parasitics -global_routing
set split_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= 64} continue
    lassign [$driver getAvgXY] - driver_x driver_y
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] - x y
        list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
    }]]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far]) / [$block getDbUnitsPerMicron]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 3}]] / double([llength $far]) / [$block getDbUnitsPerMicron]}]
    set pins [lmap item $far {get_pins "[[[lindex $item 1] getInst] getName]/[[[lindex $item 1] getMTerm] getName]"}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list $x $y] -buffer_name split_wide -net_name split_wide
    incr split_count
}
puts "split $split_count nets of more than 64 loads"
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_slew.rpt

# Repair hold once more
# The setup repair does not guard hold: in test T its four resizes took hold at FF from +10.0 to
# -24.5 ps on a write-back SRAM data input. The hold repair guards setup, so it comes last.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_final.rpt

# Repair what the incremental routing left over the limit
# The incremental routing after the repairs can route a net longer than before. In run A6 the
# 4-load net beat_data[208] ended this stage with 34.5 fF of wire and 407 ps at SS at place6084/A
# against the 320 ps limit, while a fresh global routing of the same database gave it 26.8 fF
# (test K1). The miss then stood to the end of the flow, since the repair on the routed block could
# not route a mend. So the stage checks the limit once more, with this stage's own routes, and
# repeats the slew and hold repairs while a pin is over it, at most three times. A miss that
# remains is left to the repair on the routed block, and shows in 5_1_electrical.rpt.
proc electrical_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -global_routing
    set misses [electrical_misses]
    puts "electrical check $pass: $misses pins over the limit"
    if {!$misses} break
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    legalize
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_check$pass.rpt
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin 10 -max_buffer_percent 40
    global_route -start_incremental
    legalize
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_check${pass}_hold.rpt
}
check_placement -verbose

# Keep the routed estimate for the clock tree report
estimate_parasitics -global_routing -spef_file $results/route/5_1_global_route.spef
report_stage 5_1_global_route
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/5_1_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/5_1_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt

# Check antennas
# ASAP7 has no antenna rules and no diode cell, so there is nothing to repair. repair_antennas
# also dropped the global routes here, and the parasitic estimate after it failed (EST-0005).
check_antennas -report_file $reports/5_1_antenna.rpt

save_stage $results/route/5_1_global_route.odb
