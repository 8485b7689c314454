# Timing repair on the routed database

source flow/stages/setup.tcl
if {![info exists eco_input]} {
    set eco_input route/5_2_route
    set eco_output route/5_3_eco
}
open_stage $results/$eco_input.odb 0
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage [file tail $eco_output]_before

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew, capacitance, setup and hold
# Every net that the repair leaves alone keeps its extracted parasitics. A net that it changes
# loses them and gets no estimate, because no parasitics source is set after read_spef, so each
# round reads 30 to 40 ps better than its own extraction and the repair keeps margins. Both
# estimates were tried as a source: the global routes of a routed database miss some pins
# (RSZ-0074), and with the placement estimate the incremental router lost a pin (GRT-0703).
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp

# Free the delay cells for hold repair only
# Freed before repair_design, they were taken as wire buffers (HB1xp67 on a 31 fF net, 606 ps of slew).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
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
global_route -end_incremental -congestion_report_file $reports/[file tail $eco_output]_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7

# Route, and route again where a pin lost its access
# A new or moved cell can take the only access point of a pin on a net that was not touched, and
# the router then stops with DRT-1231 (run R: u_response_queue.g_entry[6].header[8] pin SE). The
# nets of that pin's cell lose their wires too, and the routing starts again.
# The router's messages are kept in a string while it runs, because the log file is not yet
# flushed when the error returns, and the error itself carries only the message number.
proc pins_without_access {text} {
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { dict set pins $pin 1 }
    }
    return [dict keys $pins]
}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 20 -output_drc $reports/[file tail $eco_output]_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![string match *DRT-1231* $message]} { error "detailed routing failed: $message" }
    set pins [pins_without_access $output]
    if {![llength $pins]} { error "detailed routing stopped on DRT-1231 and named no pin" }
    set count 0
    foreach pin $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "no instance for pin $pin" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "DRT-1231 on [llength $pins] pins, [join $pins { }]: $count nets of their cells unrouted, routing again"
}

report_stage [file tail $eco_output]
save_stage $results/$eco_output.odb

# Extract the repaired block for the next round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$eco_output.spef
