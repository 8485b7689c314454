# Timing repair on the routed database

source flow/stages/setup.tcl
open_stage $results/route/5_2_route.odb 0
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $results/route/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage 5_3_before_eco

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew, capacitance, setup and hold
# Nets that the repair changes get estimated parasitics, and every other net keeps its extracted ones.
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# Legalize only new and changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "new or changed cells: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Route the nets of new and changed cells again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets to route again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 -output_drc $reports/5_3_eco_drc.rpt -verbose 1

report_stage 5_3_eco
save_stage $results/route/5_3_eco.odb
