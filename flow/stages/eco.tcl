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

# Route globally as the routing stages do, so that the nets that the repair changes get guides
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
set_macro_extension 2
global_route -start_incremental

# Repair slew, capacitance, setup and hold
# Every net that the repair leaves alone keeps its extracted parasitics. A net that it changes is
# judged without parasitics that fit it, because no parasitics source is set after read_spef, so
# the repair keeps margins and a second round (eco2.tcl) works from this one's extraction. Both
# estimates were tried as a source: the global routes of a routed database miss some pins
# (RSZ-0074), and with the placement estimate the incremental router lost a pin (GRT-0703).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 5 -max_iterations 200 -skip_last_gasp

# Free the delay cells for hold repair only
# Freed before repair_design, they were taken as wire buffers (HB1xp67 on a 31 fF net, 606 ps of slew).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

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

# Route the nets of new and changed cells again, and keep every other wire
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

# Keep guides only on the nets to route
# The database keeps every net's guides from the global routing stage, the incremental global
# route adds new ones for the changed nets, and the detailed router routes every net that has
# guides. With the first routing's wires left in place, routing all of them again left 6,517
# markers that it could not clear (test E), and with every wire taken out the clock nets took new
# routes that moved the tuned arrivals (test V1: latest register 360.7 ps at SS against 350.3 ps).
# A net that has wires therefore loses its guides, and the router routes only the nets without.
proc keep_guides_only {} {
    set kept 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            incr routed
        } else {
            $net clearGuides
            incr kept
        }
    }
    puts "nets to route: $routed, nets that keep their wires: $kept"
}
keep_guides_only

# Route, and route again where a pin lost its access
# A new or moved cell can take the only access point of a pin, and the router then stops with
# DRT-1231 (run R: u_response_queue.g_entry[6].header[8] pin SE). The nets of that pin's cell
# lose their wires, and the routing starts again.
# The router's messages are kept in a string while it runs, because the log file is not yet
# flushed when the error returns, and the error itself carries only the message number.
proc pins_without_access {text} {
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { dict set pins $pin 1 }
    }
    return [dict keys $pins]
}
# The nets of every cell within reach (um) of one of the router's markers, and the nets that the
# markers name. Clock nets are left out unless a marker names them, so that the tree keeps its wires.
proc marker_nets {report reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap v [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
                expr {round($v * $dbu)}
            }]
        }
    }
    close $file
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                dict set names [$net getName] 1
            }
            break
        }
    }
    return [dict keys $names]
}

# Take the wires off the given nets, give them guides again, and add them to the nets to route
proc unroute {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "no net $name" }
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    # A second incremental session writes guides only for the nets whose cells changed, so the
    # block is routed globally anew, which writes guides for every net (the first trial of this
    # retry left the unrouted nets with none).
    global_route -congestion_iterations 30 -allow_congestion -verbose
    keep_guides_only
    return $count
}

set drc_report $reports/[file tail $eco_output]_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 10 -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$attempt == 4} {
        if {$failed} { error "detailed routing failed: $message" }
        break
    }
    if {$failed} {
        if {![string match *DRT-1231* $message]} { error "detailed routing failed: $message" }
        set pins [pins_without_access $output]
        if {![llength $pins]} { error "detailed routing stopped on DRT-1231 and named no pin" }
        set names {}
        foreach pin $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "no instance for pin $pin" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { lappend names [$net getName] }
            }
        }
        set count [unroute $names]
        puts "DRT-1231 on [llength $pins] pins, [join $pins { }]: $count nets of their cells unrouted, routing again"
        continue
    }
    # Markers that remain lie beside new cells, where the kept wires leave the router no way out.
    # Routing only the two nets that a marker names again left the same 56 markers in the first
    # trial, so the nets of every cell near a marker are routed again, from a wider reach each time.
    if {![file exists $drc_report] || ![file size $drc_report]} break
    set reach [expr {1.5 * (1 << ($attempt - 1))}]
    set names [marker_nets $drc_report $reach]
    set count [unroute $names]
    puts "markers left: nets of the cells within $reach um, $count nets unrouted, routing again"
}
save_stage $results/$eco_output.odb

# Extract the repaired block, time it, and keep the extraction for the next round
# Extraction drops the router's patches from the block, so the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$eco_output.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_output.spef
}
report_stage [file tail $eco_output]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/[file tail $eco_output]_electrical.rpt
