# Timing repair on the routed database

source flow/stages/setup.tcl
set stage 5_3_eco
open_stage $results/route/5_2_route.odb 0
set block [ord::get_db_block]

# Rename each net that shares its name with an instance, as the extraction did
# insert_buffer counts buffer and net names apart, so a buffer and a net can get the same name
# (split_wide10855 in run N7). The SPEF reader then takes the net's nodes for pins of the buffer,
# and a Verilog reader refuses the netlist.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}
foreach corner {slow fast} {
    read_spef -corner $corner $results/route/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage ${stage}_before
set log [open $reports/${stage}_changes.rpt w]

# Margins in ps
# A Vt swap keeps every wire, so the extracted parasitics still hold after it and the swaps need
# no margin beyond rounding. Buffers and resizes change wires, and keep a margin for the extraction.
set swap_hold_margin 0.5
set swap_setup_guard 30.0
set swap_setup_margin 2.0
set hold_margin 3.0

# Swap a cell between the LVT and SLVT flavours of its master
# The two flavours share the footprint and every pin shape, so the routing stays as it is.
proc swap_vt {name vt} {
    set cell [get_cells $name]
    set old [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_S?L$} $old "_ASAP7_75t_$vt" new]} {
        error "$name ($old) has no LVT or SLVT flavour"
    }
    if {$new eq $old} { return "" }
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    return $old
}

# Pins over the slew limit at either corner
# Run N6 missed by 3.8 ps only at FF, on a 95-load net, so the swaps did not see it and the
# buffer that repair_design added then stopped the router on DRT-1231.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            error "cannot read the slew report line: $line"
        }
        lappend pins $pin
    }
    return $pins
}

proc driver_of {name} {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} { return [get_cells -of_objects $pin] }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} { return [get_cells -of_objects $other] }
    }
    error "no driver for $name"
}

# Pins of the data path of each miss, from the endpoint back to the launch
# The paths are read out before any pin is queried, because a query can free them.
proc timing_misses {delay corner margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
        set names {}
        foreach pin [[$path_end path] pins] { lappend names [get_full_name $pin] }
        lappend paths [list [get_full_name [$path_end pin]] $names]
    }
    set misses {}
    foreach path $paths {
        lassign $path endpoint names
        if {[lindex $names 0] ne $endpoint} { set names [lreverse $names] }
        set data {}
        foreach name $names {
            if {[string first / $name] < 0} break
            if {[get_property [get_pins $name] is_clock]} break
            lappend data $name
        }
        lappend misses [list $endpoint $data]
    }
    return $misses
}

# The clock tree keeps its cells, so that its tuned arrivals stay as they are
proc drives_clock {cell} {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Read the extraction again after swaps
# replace_cell drops the parasitics of the nets that it touches, and without them the swapped
# drivers' nets read as wire-load estimates, still over the limit, and got buffers that the swap
# had made needless (run N6). A swap keeps every wire, so the extraction still holds.
proc read_extraction {} {
    global results
    foreach corner {slow fast} {
        read_spef -corner $corner $results/route/5_2_route.spef
    }
}

# Arrival of the latest register's clock pin and of each SRAM clock pin at SS, in ps
proc sram_clock_arrivals {} {
    set registers {}
    set srams {}
    dict for {pin arrivals} [dict get [::clock_arrival::latencies {}] clk] {
        set time [expr {[dict get $arrivals slow] * 1e12}]
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            dict set srams [get_full_name $pin] $time
        } else {
            lappend registers $time
        }
    }
    return [list [tcl::mathfunc::max {*}$registers] $srams]
}

# Delay each SRAM clock pin that leads the latest register by more than sram_lead at SS
# The tree's tuning steps an SRAM pin's leaf and then its tap toward the pin's target, 60 ps before
# the latest register (TXL specification, Clock schedule for hold), but it stops where the tap is
# already the smallest cell of its ladder and a smaller leaf would break the clock-pin slew. Such a
# pin can then lead by more than the skew limit over every sink allows (run D3: u_retry_lo 80.7 ps
# before the latest register at SS, against 80 ps). Its leaf goes from SLVT to LVT, which keeps
# every wire; on run D3's routed block that took the pin 6.1 ps later at SS and 1.9 ps at FF. The
# hold repair below meets whatever this costs on the macro's inputs.
set sram_lead 72.0
lassign [sram_clock_arrivals] latest srams
set swapped 0
dict for {pin time} $srams {
    set lead [expr {$latest - $time}]
    if {$lead <= $sram_lead} continue
    set leaf [driver_of $pin]
    set old [swap_vt [get_full_name $leaf] L]
    if {$old eq ""} {
        puts $log [format "kept  %-60s %-24s already LVT, %s leads by %.1f ps" \
                       [get_full_name $leaf] [get_property $leaf ref_name] $pin $lead]
        continue
    }
    puts $log [format "LVT   %-60s %-24s for %s, %.1f ps before the latest register" \
                   [get_full_name $leaf] $old $pin $lead]
    incr swapped
}
if {$swapped} {
    read_extraction
    lassign [sram_clock_arrivals] latest srams
    dict for {pin time} $srams {
        puts $log [format "clock %-60s %.1f ps at SS, %.1f ps before the latest register" $pin $time [expr {$latest - $time}]]
    }
}

# Swap slew violators' drivers to SLVT where hold allows
foreach pin [slew_violators] {
    set cell [driver_of $pin]
    set name [get_full_name $cell]
    if {[drives_clock $cell]} continue
    set old [swap_vt $name SL]
    if {$old eq ""} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set hold [get_property [lindex $output 0] slack_min]
    if {$hold < $swap_hold_margin} {
        swap_vt $name L
        puts $log [format "kept  %-60s %-24s hold would be %.1f ps" $name $old $hold]
    } else {
        puts $log [format "SLVT  %-60s %-24s for slew at %s" $name $old $pin]
    }
}

# Swap SLVT cells on hold misses to LVT where setup allows
foreach miss [timing_misses min fast $swap_hold_margin] {
    lassign $miss endpoint pins
    foreach name $pins {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin slack_min] >= $swap_hold_margin} break
        set cell [get_cells -of_objects $pin]
        if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} continue
        if {[drives_clock $cell]} continue
        if {[get_property $pin slack_max] < $swap_setup_guard} continue
        set old [swap_vt [get_full_name $cell] L]
        puts $log [format "LVT   %-60s %-24s for hold at %s" [get_full_name $cell] $old $endpoint]
    }
}
# Read the extraction again
read_extraction

# Swap LVT cells on setup misses to SLVT where hold allows
# The swapped nets read without parasitics until the extraction is read again, which flatters
# setup, so each round ends with a fresh read and the misses are found again.
for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    set tried 0
    foreach miss [timing_misses max slow $swap_setup_margin] {
        lassign $miss endpoint pins
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output"} continue
            if {[get_property $pin slack_max] >= $swap_setup_margin} break
            set cell [get_cells -of_objects $pin]
            if {![string match *_ASAP7_75t_L [get_property $cell ref_name]]} continue
            if {[drives_clock $cell]} continue
            set old [swap_vt [get_full_name $cell] SL]
            incr tried
            set hold [get_property $pin slack_min]
            if {$hold < $swap_hold_margin} {
                swap_vt [get_full_name $cell] L
                puts $log [format "kept  %-60s %-24s hold would be %.1f ps" [get_full_name $cell] $old $hold]
                continue
            }
            puts $log [format "SLVT  %-60s %-24s for setup at %s" [get_full_name $cell] $old $endpoint]
            incr swapped
        }
    }
    puts "setup swap round $round: $swapped cells"
    if {$tried} { read_extraction }
    if {!$swapped} break
}
report_stage ${stage}_swapped
# The swaps keep every wire, so this database is a routed block that the stage can fall back on
save_stage $results/route/${stage}_swapped.odb

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Upsize the inverter or buffer that drives each pin still over the slew limit
# A larger driver keeps its net, and the net keeps the guides from the global routing stage, on
# which the detailed routing stage routed it clean. A new buffer needs new guides for two nets: in
# run G2 and tests A5 and A7 the wire buffer that repair_design put on the net of _74760_ (390 ps
# at SS at place6084/A) got guides through gcells that the detailed router could not share with the
# nets already there, and 169, 46 and 28 markers stayed. Each larger size of the same kind and Vt is
# tried, smallest first, against the extraction, and the first that brings every load of the net
# under the limit with hold at the driver's output of at least the hold repair's margin stays, so
# that no hold buffer follows.
foreach name [slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    # An earlier upsize of the same driver may have met this pin too
    if {[lsearch -exact [slew_violators] $name] < 0} continue
    set cell [driver_of $name]
    set cell_name [get_full_name $cell]
    if {[drives_clock $cell]} continue
    set old [get_property $cell ref_name]
    if {![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_(S?L)$} $old -> kind vt]} continue
    set area [get_property [lindex [get_lib_cells */$old] 0] area]
    set sizes {}
    foreach lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
        set size [get_name $lib_cell]
        if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $size]} continue
        if {[get_property $lib_cell area] > $area} { lappend sizes [list [get_property $lib_cell area] $size] }
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads {}
    foreach other [get_pins -of_objects [get_nets -of_objects $output]] {
        if {[get_property $other direction] eq "input"} { lappend loads [get_full_name $other] }
    }
    set fixed ""
    foreach size [lsort -real -index 0 $sizes] {
        set size [lindex $size 1]
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$size] 0]
        read_extraction
        set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
        set left 0
        foreach load [slew_violators] {
            if {$load in $loads} { incr left }
        }
        if {!$left && [get_property [lindex $output 0] slack_min] >= $hold_margin} {
            set fixed $size
            break
        }
    }
    if {$fixed eq ""} {
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$old] 0]
        read_extraction
        puts $log [format "kept  %-60s %-24s no larger size meets the slew of its loads" $cell_name $old]
    } else {
        puts $log [format "up    %-60s %-24s -> %s for slew at %s and the other loads" $cell_name $old $fixed $name]
    }
}

# Repair what the swaps left, then route the changed nets
# The changed nets are routed with half of each layer's tracks counted as taken, and none free in a
# gcell that holds an M6 or M7 strap of the grid. At the flow's 0.20 (test A5) the new nets of a wire
# buffer got guides along single M6 gcell rows beside long nets, and the detailed router held 46
# markers between them to its last pass. At 0.50 (test A7) one of them still ran 16 um along the
# gcell row of an M6 VDD strap beside a long net, and 28 markers stayed. A strap and its wide-metal
# spacing leave such a row fewer free tracks than the global router counts.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.50
set strap_rows 0
set um [expr {double([$block getDbUnitsPerMicron])}]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
            set_global_routing_region_adjustment [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
                [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]] -layer $layer -adjustment 0.95
            incr strap_rows
        }
    }
}
puts "strap regions closed to the changed nets: $strap_rows"
set_macro_extension 2
# Every net's guides from the global routing stage, for the routing of the whole block below
write_guides $results/route/${stage}_first.guide
global_route -start_incremental

# Repair slew, capacitance and fanout only where the extraction shows a miss
# repair_design judges the nets here by wire-load models (EST-0027), and in run D1 it buffered two
# nets that the extraction put under the limit, whose routing then stopped on DRT-1231.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
if {[string match *VIOLATED* $electrical]} {
    repair_design
}

# Split each long net that is still over the slew limit
# repair_design leaves the far end of a long two-pin net over the limit while its driver's own slew
# is well under it (run S: 375 ps at _77277_ B, 166 ps at its BUFx2 driver 91 um away), so a buffer
# goes halfway between the driver and each such load.
set dbu [$block getDbUnitsPerMicron]
foreach name [slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set load [sta::sta_to_db_pin $pin]
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$load getAvgXY] - x0 y0
    lassign [$driver getAvgXY] - x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] -net [get_nets -of_objects $pin] \
        -load_pins [list $pin] -location [list $x $y] -buffer_name split -net_name split
    puts $log [format "split %-60s at (%.1f, %.1f)" $name $x $y]
}

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

# Legalize only new and changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        puts $log [format "new   %-60s %s" $name [[$inst getMaster] getName]]
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
        puts $log [format "size  %-60s %-24s -> %s" $name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]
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
close $log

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

# Give the changed nets guides
# Only a new cell brings new nets. Without one, every changed net keeps the guides that it has from
# the global routing stage, and the incremental global routing is left unfinished, so that it writes
# none. With one, it routes the changed nets and writes every net's guides to a file. The first
# routing below needs the guides off every net that keeps its wires, and the second one needs them
# all back.
set new_cells 0
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} { incr new_cells }
}
if {$new_cells} {
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
    set guides $results/route/${stage}.guide
    write_guides $guides
} else {
    puts "no new cell: the changed nets keep their guides"
    set guides $results/route/${stage}_first.guide
}

# Keep guides only on the nets to route
# The database keeps every net's guides from the global routing stage, and the detailed router
# routes every net that has guides. With all of them in place, the first routing's wires were
# routed again around the changes and left 6,517 markers (test E), and with every wire taken out
# and the block routed globally again the clock took new routes that moved its tuned arrivals
# (test V1). A net that has wires therefore loses its guides, and the router routes only the nets
# without wires.
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net clearGuides
    incr kept
}
puts "nets that keep their wires: $kept"

# Route the changed nets, else the whole block again on its guides, else drop the changes
# Around kept wires the router can find no access point for a pin of a cell that the stage did not
# touch (DRT-1231) and stop, or end its passes with markers that the fixed wires leave it no room to
# mend. Taking the wires off the named pins' nets and routing again never got through (runs N6, D1
# and G2, test D2), and neither did routing every data net again on its first guides with the clock
# wires kept (test G3). So on a failure every signal and clock net loses its wires, gets back the
# guides that it had above, and the whole block is routed as the detailed routing stage routes it;
# nets away from the changes meet the same guides and pins as there. If that fails too, the stage
# goes on from the database saved after the Vt swaps, which keeps every wire of the routed block:
# the repairs that need routing are dropped, and the misses that they were to mend stay in the
# stage's reports for sign-off to judge. Each failed routing's database and markers are kept for
# tracing.
set drc_report $reports/${stage}_drc.rpt
file delete $drc_report $reports/${stage}_failed_drc.rpt $reports/${stage}_failed2_drc.rpt
proc route_block {drc_report} {
    set failed [catch {detailed_route -droute_end_iter 20 -output_drc $drc_report -verbose 1} message]
    if {$failed} { return "the router stopped: [string range $message 0 200]" }
    if {[file exists $drc_report] && [file size $drc_report]} {
        return "the router left markers, see $drc_report"
    }
    return ""
}
proc keep_failure {name drc_report} {
    global results reports stage
    save_stage $results/route/${stage}_$name.odb
    if {[file exists $drc_report]} { file rename -force $drc_report $reports/${stage}_${name}_drc.rpt }
}
set routed 1
if {[dict size $nets]} {
    set failure [route_block $drc_report]
    if {$failure ne ""} {
        puts "first routing failed: $failure"
        keep_failure failed $drc_report
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
            $net clearGuides
        }
        read_guides $guides
        puts "wires taken off $count nets, whole block routed again on its guides"
        set failure [route_block $drc_report]
        if {$failure ne ""} {
            puts "second routing failed: $failure"
            keep_failure failed2 $drc_report
            set routed 0
        }
    }
}
if {!$routed} {
    set log [open $reports/${stage}_changes.rpt a]
    puts $log "routing failed twice: the changes above that need routing are dropped, and the stage goes on from ${stage}_swapped.odb"
    close $log
    puts "routing failed twice: going on from ${stage}_swapped.odb"
    exec openroad -no_init -exit -threads [ord::thread_count] flow/stages/eco_revert.tcl >@ stdout 2>@ stderr
    exit
}
source flow/stages/eco_finish.tcl
