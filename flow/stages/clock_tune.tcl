# Clock tree tuning

# Tune taps, branch drivers and leaves to the mean arrival
# A driver whose registers arrive more than tolerance after the mean of the domain gets the next
# larger cell of its kind, one that arrives early the next smaller. The smallest steps are LVT,
# for the small groups that arrive early even on the smallest SLVT cell. A cell moves at most
# three times, so the passes settle.
set ladders {
    ICG {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
    BUF {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}
set tolerance 5.0
proc driver_inst {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc arrivals_by {level} {
    set times {}
    set all {}
    set depth [dict get {leaf 1 branch 2 tap 3} $level]
    dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [expr {[dict get $arrivals slow] * 1e12}]
        lappend all $time
        set driver [driver_inst [sta::sta_to_db_pin $pin]]
        for {set step 1} {$step < $depth && $driver ne ""} {incr step} {
            set driver [driver_inst [clock_input $driver]]
        }
        if {$driver ne ""} { dict lappend times [$driver getName] $time }
    }
    return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $times]
}
set moved {}
proc tune {level passes} {
    global ladders tolerance moved
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # replace_cell drops the parasitics of the nets that it touches
        estimate_parasitics $::clock_parasitics
        lassign [arrivals_by $level] mean times
        set changed 0
        dict for {name list} $times {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set ladder [dict get $ladders [string range $master 0 2]]
            set step [lsearch $ladder $master]
            if {$step < 0} continue
            set late [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $mean}]
            set direction [expr {$late > $tolerance ? 1 : ($late < -$tolerance ? -1 : 0)}]
            if {!$direction || ([dict exists $moved $name] && [dict get $moved $name] >= 3)} continue
            set next [expr {$step + $direction}]
            if {$next < 0 || $next >= [llength $ladder]} continue
            replace_cell $name [lindex $ladder $next]
            dict incr moved $name
            incr changed
        }
        puts [format "tune %s pass %d: mean %.1f ps, %d cells resized" $level $pass $mean $changed]
        if {!$changed} break
    }
}

# Restore the clock-pin slew
# The smallest steps drive a full leaf slowly. A driver with more than 55 ps of slew at any of its
# loads at SS, about 44 ps at TT, goes back up until it meets that.
set slew_limit 55e-12
proc restore_slew {} {
    global ladders slew_limit
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics $::clock_parasitics
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set kind [string range $master 0 2]
            if {![dict exists $ladders $kind]} continue
            set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set slew 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq "NULL"} { error "no timing pin for [[$iterm getInst] getName]" }
                set vertex [lindex [$pin vertices] 0]
                set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
            }
            if {$slew <= $slew_limit} continue
            set ladder [dict get $ladders $kind]
            set step [lsearch $ladder $master]
            if {$step < 0 || $step == [llength $ladder] - 1} continue
            replace_cell [$inst getName] [lindex $ladder [expr {$step + 1}]]
            incr changed
        }
        puts "slew pass $pass: $changed cells resized"
        if {!$changed} break
    }
}

# Tune with the given parasitics, -placement or -global_routing
proc tune_clock_tree {parasitics} {
    global moved
    set ::clock_parasitics $parasitics
    set moved {}
    tune tap 3
    tune branch 5
    tune leaf 3
    restore_slew
}
