# Trial clock tree

source flow/stages/setup.tcl
open_stage $results/place/3_3_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# Move each clock gate to the middle of its registers
# The timing-driven placer leaves a gate beside its enable logic, up to 50 um from the registers
# it clocks, and the gated branch then starts late and spreads wide.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
    }
    if {$sinks} {
        $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    }
}
detailed_placement

# Build the tree from the clock pin
# The buffers are SLVT. With LVT buffers the latest register sat at 382 ps at SS, over the 350 ps limit.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets

# Trim the latency padding
# The tree builder balances the clock gates' CLK pins against the register tree and pads both with
# delay buffers, but it does not count the gate and the gated branch below it. The gated groups then
# land up to 100 ps apart. Each pass removes the padding buffers whose registers all stay at or
# above the earliest register of the tree, starting with the buffer that has the most room.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_loads {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[clock_loads [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[clock_loads [[$inst findITerm GCLK] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc register_latencies {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set times $name [expr {[dict get $corners slow] * 1e12}]
    }
    return $times
}

proc remove_padding {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} return
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

set_propagated_clock [all_clocks]
set removed 0
for {set pass 1} {$pass <= 20} {incr pass} {
    estimate_parasitics -placement
    set latencies [register_latencies]
    set floor [tcl::mathfunc::min {*}[dict values $latencies]]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set name [$inst getName]
        set delay [expr {([get_property [get_pins $name/Y] arrival_max_rise] \
                          - [get_property [get_pins $name/A] arrival_max_rise])}]
        set pins [clock_loads [[$inst findITerm Y] getNet]]
        set times {}
        foreach pin $pins {
            if {[dict exists $latencies $pin]} { lappend times [dict get $latencies $pin] }
        }
        if {![llength $times] || [llength $times] != [llength $pins]} continue
        set room [expr {[tcl::mathfunc::min {*}$times] - $delay - $floor}]
        if {$room >= 0} { lappend candidates [list $room $inst $pins] }
    }
    set touched {}
    set count 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate room inst pins
        set overlap 0
        foreach pin $pins { if {[dict exists $touched $pin]} { set overlap 1; break } }
        if {$overlap} continue
        foreach pin $pins { dict set touched $pin 1 }
        remove_padding $inst
        incr count
    }
    incr removed $count
    puts [format "padding pass %d: earliest register %.1f ps, removed %d buffers" $pass $floor $count]
    if {!$count} break
}
puts "padding buffers removed: $removed"

# Lift the latest clock gates
# Without the padding the loads of the upper levels grow, and the gates behind the deepest branches
# (the egress and retry read registers) come last. Each gate whose registers are more than 25 ps
# late against the mean moves up one level, to the input net of the buffer that drove it.
estimate_parasitics -placement
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [clock_loads [[$inst findITerm GCLK] getNet]]
    set times {}
    foreach pin $pins {
        if {[dict exists $latencies $pin]} { lappend times [dict get $latencies $pin] }
    }
    if {![llength $times]} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$late <= 25} continue
    set clock_pin [$inst findITerm CLK]
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper_net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts [format "%s %.1f ps late, moved from %s to %s" [$inst getName] $late [$driver getName] [$upper_net getName]]
    set output_net [[$driver findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output_net
    }
}

# Find the leaf net of an ungated branch nearest a point
proc ungated_leaf {source_net x y} {
    set best ""
    set best_distance 1e30
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set register_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr register_loads
            }
        }
        if {$driver eq "" || !$register_loads || ![string match BUF* [[$driver getMaster] getName]]} continue

        # Walk up through buffers to the source net, which must be reached without a clock gate
        set upstream $driver
        set reached 0
        while {$upstream ne ""} {
            set input_net [[$upstream findITerm A] getNet]
            if {$input_net eq $source_net} { set reached 1; break }
            set upstream ""
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set upstream [$iterm getInst]
                }
            }
        }
        if {!$reached} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# Hang each SRAM on the register tree
foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set leaf [ungated_leaf $net $x $y]
    if {$leaf eq ""} {
        error "no ungated leaf of [$net getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/clk on [$leaf getName]"
}

# Legalize the tree
detailed_placement
check_placement -verbose

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report insertion and skew
set report [open $reports/4_cts_clock.rpt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $latencies $clock] {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-4s %-4s registers %5d  insertion mean %6.1f min %6.1f max %6.1f ps  skew %5.1f ps" \
            $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        puts $line
        puts $report $line
    }
}

# Report the spread of port registers around the mean
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [[$path_end vertex] pin]
    if {![$pin is_top_level_port]} { lappend port_registers [get_full_name [$pin instance]] }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [[[$path_end path] start_path] pin]
    if {![$pin is_top_level_port]} { lappend port_registers [get_full_name [$pin instance]] }
}
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set times {}
        set port_times {}
        dict for {pin corners} [dict get $latencies $clock] {
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend times $time
            if {[get_full_name [$pin instance]] in $port_registers} { lappend port_times $time }
        }
        if {![llength $port_times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
        set line [format "%-4s %-4s port registers %5d  furthest from mean %5.1f ps" $clock $corner [llength $port_times] $worst]
        puts $line
        puts $report $line
    }
}
close $report
report_clock_skew -setup -digits 1 >> $reports/4_cts_clock.rpt

report_stage 4_cts
save_stage $results/cts/4_cts.odb
