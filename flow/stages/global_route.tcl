# Global routing and antenna repair

source flow/stages/setup.tcl
open_stage $results/cts/4_2_cts_repair.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Set layers and derating
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# Route
# The router keeps what overflow its congestion iterations leave, so detailed routing can still
# run, and lists the congested gcells in the report. The first run spent 10 of 50 iterations
# without clearing it, so the iterations are bounded.
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair antennas
# ASAP7 has no antenna rules, so both commands are expected to find nothing.
repair_antennas -iterations 3
check_antennas -report_file $reports/5_1_antenna.rpt

# Report the east-west cut through the line macros
# Each horizontal guide that spans the cut line carries one wire across it. A track counts as
# free unless it lies over a macro (M2 and M4) or within a supply strap's spacing.
set tech [ord::get_db_tech]
set x_low 1e12
set x_high 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
}
set cut_x [expr {($x_low + $x_high) / 2}]
set core [$block getCoreArea]
set report [open $reports/5_1_cut.rpt w]
set dbu [$block getDbUnitsPerMicron]
puts $report [format "cut at x = %.3f um, core y %.3f to %.3f um" \
    [expr {double($cut_x) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set crossings {}
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        incr guides
        set box [$guide getBox]
        if {[$box xMin] < $cut_x && [$box xMax] > $cut_x} { dict incr crossings [[$guide getLayer] getName] }
    }
}
if {!$guides} { error "global routing left no route guides in the database" }
set total_used 0
set total_free 0
foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set keepouts {}
    if {$layer_name ne "M6"} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMin] < $cut_x && [$box xMax] > $cut_x} { lappend keepouts [list [$box yMin] [$box yMax]] }
        }
    }
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {[$wire xMin] < $cut_x && [$wire xMax] > $cut_x} {
                    lappend keepouts [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
                }
            }
        }
    }
    set tracks 0
    set free 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < [$core yMin] || $y > [$core yMax]} continue
        incr tracks
        set blocked 0
        foreach keepout $keepouts {
            if {$y > [lindex $keepout 0] && $y < [lindex $keepout 1]} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    set used [expr {[dict exists $crossings $layer_name] ? [dict get $crossings $layer_name] : 0}]
    incr total_used $used
    incr total_free $free
    puts $report [format "%-3s tracks %5d  free %5d  crossing wires %5d  use of free tracks %5.1f%%" \
        $layer_name $tracks $free $used [expr {$free ? 100.0 * $used / $free : 0}]]
}
puts $report [format "all crossing wires %d of %d free tracks, %.1f%%" $total_used $total_free \
    [expr {$total_free ? 100.0 * $total_used / $total_free : 0}]]
close $report
puts [exec cat $reports/5_1_cut.rpt]

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage $results/route/5_1_global_route.odb
