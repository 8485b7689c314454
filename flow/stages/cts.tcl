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
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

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
