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

# Step up the branch driver of a late leaf that has no larger cell left
# A leaf far from its gate clone can be late on the largest buffer, with its gate's other
# leaves on time, so the branch tuning sees no late mean. Each branch steps once a pass.
proc step_up_branch {leaf stepped_name} {
    global ladders moved
    upvar $stepped_name stepped
    set branch [driver_inst [clock_input $leaf]]
    if {$branch eq "" || [dict exists $stepped [$branch getName]]} return
    set master [[$branch getMaster] getName]
    set kind [string range $master 0 2]
    if {![dict exists $ladders $kind]} return
    set ladder [dict get $ladders $kind]
    set step [lsearch $ladder $master]
    if {$step < 0 || $step + 1 >= [llength $ladder]} return
    if {[dict exists $moved [$branch getName]] && [dict get $moved [$branch getName]] >= 3} return
    replace_cell [$branch getName] [lindex $ladder [expr {$step + 1}]]
    dict incr moved [$branch getName]
    dict set stepped [$branch getName] 1
}

proc tune {level passes} {
    global ladders tolerance moved
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # replace_cell drops the parasitics of the nets that it touches
        estimate_parasitics $::clock_parasitics
        lassign [arrivals_by $level] mean times
        set changed 0
        set stepped {}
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
            if {$level eq "leaf" && $next == [llength $ladder]} {
                step_up_branch $inst stepped
                continue
            }
            if {$next < 0 || $next >= [llength $ladder]} continue
            replace_cell $name [lindex $ladder $next]
            dict incr moved $name
            incr changed
        }
        incr changed [dict size $stepped]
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

# Tune the SRAM clock pins to their targets
# Each SRAM clock pin is scheduled as early as the skew over every sink allows, sram_window ahead
# of the latest register at SS, because the hold need of every macro's inputs lies earlier still
# (TXL specification, Clock schedule for hold). The pin's leaf steps along the buffer ladder, and
# where the leaf has no step left, or a smaller leaf would break the clock-pin slew, its own tap
# steps instead. A size pair that comes round again ends the tuning of that pin with the best pair
# seen whose slew is within the limit.
set sram_window 60.0
set sram_tolerance 2.5
proc sram_arrivals {} {
    set registers {}
    set srams {}
    dict for {pin arrivals} [dict get [::clock_arrival::latencies {}] clk] {
        set time [expr {[dict get $arrivals slow] * 1e12}]
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            dict set srams [sta::sta_to_db_pin $pin] $time
        } else {
            lappend registers $time
        }
    }
    return [list [tcl::mathfunc::max {*}$registers] $srams]
}
proc pin_slew_max {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}
proc tune_srams {} {
    global ladders sram_window sram_tolerance slew_limit
    set ladder [dict get $ladders BUF]
    set history {}
    set done {}
    set floor {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        estimate_parasitics $::clock_parasitics
        lassign [sram_arrivals] latest srams
        set target [expr {$latest - $sram_window}]
        set changed 0
        dict for {iterm time} $srams {
            set leaf [driver_inst $iterm]
            set tap [driver_inst [$leaf findITerm A]]
            set name [$leaf getName]
            if {[dict exists $done $name]} continue
            set leaf_step [lsearch $ladder [[$leaf getMaster] getName]]
            set tap_step [lsearch $ladder [[$tap getMaster] getName]]
            if {[llength [[[$tap findITerm Y] getNet] getITerms]] != 2} { set tap_step -1 }
            set late [expr {$time - $target}]
            set slew [pin_slew_max $iterm]
            dict lappend history $name [list [expr {abs($late)}] $leaf_step $tap_step $slew]

            # Take back a smaller leaf that broke the slew
            if {$slew > $slew_limit && [dict exists $floor $name] == 0 && $leaf_step + 1 < [llength $ladder]} {
                set earlier [lindex [dict get $history $name] end-1]
                if {[llength $earlier] && [lindex $earlier 1] == $leaf_step + 1} {
                    replace_cell $name [lindex $ladder [expr {$leaf_step + 1}]]
                    dict set floor $name 1
                    incr changed
                    continue
                }
            }

            # Step the leaf, or the tap where the leaf cannot
            set next_leaf $leaf_step
            set next_tap $tap_step
            if {$late > $sram_tolerance} {
                if {$leaf_step + 1 < [llength $ladder]} { incr next_leaf } elseif {$tap_step >= 0 && $tap_step + 1 < [llength $ladder]} { incr next_tap }
            } elseif {$late < -$sram_tolerance} {
                if {![dict exists $floor $name] && $leaf_step > 0} { incr next_leaf -1 } elseif {$tap_step > 0} { incr next_tap -1 }
            }
            set seen [lmap entry [dict get $history $name] {lrange $entry 1 2}]
            if {($next_leaf == $leaf_step && $next_tap == $tap_step) || $leaf_step < 0 || [list $next_leaf $next_tap] in $seen} {
                set usable {}
                foreach entry [dict get $history $name] {
                    if {[lindex $entry 3] <= $slew_limit} { lappend usable $entry }
                }
                if {![llength $usable]} { set usable [dict get $history $name] }
                lassign [lindex [lsort -real -index 0 $usable] 0] -> best_leaf best_tap
                if {$best_leaf != $leaf_step} { replace_cell $name [lindex $ladder $best_leaf]; incr changed }
                if {$best_tap != $tap_step} { replace_cell [$tap getName] [lindex $ladder $best_tap]; incr changed }
                dict set done $name 1
                continue
            }
            if {$next_leaf != $leaf_step} { replace_cell $name [lindex $ladder $next_leaf] }
            if {$next_tap != $tap_step} { replace_cell [$tap getName] [lindex $ladder $next_tap] }
            incr changed
        }
        puts [format "tune srams pass %d: target %.1f ps, %d cells resized" $pass $target $changed]
        if {!$changed} break
    }
    estimate_parasitics $::clock_parasitics
    lassign [sram_arrivals] latest srams
    dict for {iterm time} $srams {
        set leaf [driver_inst $iterm]
        set tap [driver_inst [$leaf findITerm A]]
        puts [format "  %-20s tap %-22s leaf %-22s %6.1f ps, target %.1f ps, slew %.1f ps" [[$iterm getInst] getName] \
                  [[$tap getMaster] getName] [[$leaf getMaster] getName] $time [expr {$latest - $sram_window}] \
                  [expr {[pin_slew_max $iterm] * 1e12}]]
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
    tune_srams
}
