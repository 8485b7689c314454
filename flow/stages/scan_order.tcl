# Scan chain order after the clock tree

source flow/stages/setup.tcl
open_stage $results/cts/4_cts.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Name an instance as the netlist writes it
proc netlist_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Sort the scan flops by clock domain
set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set by_name {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        if {![dict exists $domain [$inst getName]]} { error "[$inst getName] has no clock" }
        lappend flops $inst
    } elseif {![string match DLL* $master]} {
        continue
    }
    dict set by_name [netlist_name $inst] $inst
}

# Read the chains of the stitching stage
set old_chains [lrepeat $chain_count {}]
set listed {}
set file [open $results/place/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line chain position name
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count || ![dict exists $by_name $name]} {
        error "unreadable chain line: $line"
    }
    set inst [dict get $by_name $name]
    lset old_chains $chain [concat [lindex $old_chains $chain] [list $inst]]
    dict set listed [$inst getName] 1
}
close $file
foreach flop $flops {
    if {![dict exists $listed [$flop getName]]} { error "[$flop getName] is in no chain" }
}

# Find each flop's clock leaf and the leaf's arrival at the slow corner
# A leaf's arrival is the mean over its flops' clock pins, midway between early and late, on the
# placement estimate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
estimate_parasitics -placement
set pin_arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict set pin_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
    }
}
set leaf {}
set leaf_times {}
foreach flop $flops {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver eq ""} { error "[$flop getName] has no clock driver" }
    if {![dict exists $pin_arrival [$flop getName]]} { error "[$flop getName] has no clock arrival" }
    dict set leaf [$flop getName] [[$driver getInst] getName]
    dict lappend leaf_times [[$driver getInst] getName] [dict get $pin_arrival [$flop getName]]
}
set leaf_arrival [dict map {name times} $leaf_times {expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}}]
set times [dict values $leaf_arrival]
puts [format "%d clock leaves, arrival %.1f to %.1f ps at the slow corner" [dict size $leaf_arrival] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# Measure the steps of a chain order in um
proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A step inside a unit adds no wire, because the SI pin shares the net of the D pin beside it.
proc step_summary {chains} {
    global next
    set steps {}
    foreach chain $chains {
        set previous ""
        set previous_inst ""
        foreach inst $chain {
            set here [location $inst]
            set inside [expr {$previous_inst ne "" && [dict exists $next [$previous_inst getName]] && \
                              [dict get $next [$previous_inst getName]] eq $inst}]
            set previous_inst $inst
            if {$previous ne "" && !$inside} {
                lappend steps [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            }
            set previous $here
        }
    }
    set steps [lsort -real -decreasing $steps]
    return [format "longest step %.1f um, %d steps over 20 um, %d over 40 um, total %.0f um" [lindex $steps 0] \
                [llength [lmap step $steps {if {$step > 20.0} {set step} else continue}]] \
                [llength [lmap step $steps {if {$step > 40.0} {set step} else continue}]] [tcl::mathop::+ {*}$steps]]
}

# Count the leaf changes along the chains and the arrival rises at them
# A rise lets the capturing flop's clock arrive after the launching one's. Steps through a
# lockup latch change clock domain and are left out.
proc leaf_summary {chains} {
    global leaf leaf_arrival domain
    set changes 0
    set falls 0
    set rises {}
    foreach chain $chains {
        set previous ""
        foreach inst $chain {
            if {![dict exists $leaf [$inst getName]]} continue
            set here [dict get $leaf [$inst getName]]
            if {$previous ne "" && $here ne [dict get $leaf [$previous getName]] && \
                    [dict get $domain [$inst getName]] eq [dict get $domain [$previous getName]]} {
                incr changes
                set rise [expr {[dict get $leaf_arrival $here] - [dict get $leaf_arrival [dict get $leaf [$previous getName]]]}]
                if {$rise > 0} {
                    lappend rises $rise
                } else {
                    incr falls
                }
            }
            set previous $inst
        }
    }
    return [format "%d leaf changes, %d to an earlier or equal leaf, %d to a later one, rises %.0f ps in all, worst %.1f ps" \
                $changes $falls [llength $rises] [tcl::mathop::+ 0 {*}$rises] [tcl::mathfunc::max 0 {*}$rises]]
}
set old_flops [lmap chain $old_chains {lmap inst $chain {if {[string match SDFH* [[$inst getMaster] getName]]} {set inst} else continue}}]

# Find the sink that each chain's last stage drives toward scan_out
# Port and repair buffers in between stay with the port.
proc buffer_like {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set tails {}
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set net [$sink getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
        if {![buffer_like [$driver getInst]]} break
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    if {[$driver getInst] ne [lindex $old_chains $chain end]} {
        error "scan_out\[$chain\] is not driven from the chain's last stage"
    }
    lappend tails $sink
    lappend heads [[[lindex $old_chains $chain 0] findITerm SI] getNet]
}

# Take the chains apart
# Buffers and nets that served only scan connections go with them.
set dropped_buffers 0
foreach chain $old_chains {
    foreach inst $chain {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        } else {
            [$inst findITerm SI] disconnect
        }
    }
}
foreach sink $tails { $sink disconnect }
set head_names {}
foreach net $heads { dict set head_names [$net getName] 1 }
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![buffer_like $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [has_loads $net] || [dict exists $head_names [$net getName]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped_buffers
        set changed 1
    }
}
foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL" && ![has_loads $net]} { odb::dbNet_destroy $net }
}
puts "took $chain_count chains apart, $dropped_buffers scan buffers dropped"

# Find the flop that only this flop's output feeds, through buffers or an inverter
# Such pairs, a synchronizer's stages among them, stay next to each other in a chain,
# so no chain ends on a first stage and a first stage feeds nothing but its second stage.
proc sole_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} { return "" }
    return [lindex $loads 0]
}
proc successor {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set hop 0} {$hop < 6 && $net ne "NULL"} {incr hop} {
        set load [sole_load $net]
        if {$load eq ""} { return "" }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![regexp {^(BUF|HB|INVx)} $master]} { return "" }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}
set next {}
set has_previous {}
foreach flop $flops {
    set follower [successor $flop]
    if {$follower ne "" && [dict get $domain [$flop getName]] eq [dict get $domain [$follower getName]]} {
        dict set next [$flop getName] $follower
        dict set has_previous [$follower getName] 1
    }
}

# Group the flops into units that stitch as one
set units {}
set visited {}
foreach flop $flops {
    if {[dict exists $has_previous [$flop getName]]} continue
    set unit {}
    set member $flop
    while {$member ne "" && ![dict exists $visited [$member getName]]} {
        dict set visited [$member getName] 1
        lappend unit $member
        set member [expr {[dict exists $next [$member getName]] ? [dict get $next [$member getName]] : ""}]
    }
    lappend units $unit
}
if {[dict size $visited] != [llength $flops]} { error "a loop of sole loads holds [expr {[llength $flops] - [dict size $visited]}] flops" }
puts "[llength $units] units, [expr {[llength $flops] - [llength $units]}] flops held behind another"
puts "stitched order: [step_summary $old_flops]"
puts "stitched order: [leaf_summary $old_flops]"

# Place each unit at the centre of its flops
set unit_x {}
set unit_y {}
set unit_size {}
set unit_clock {}
set index 0
foreach unit $units {
    set points [lmap member $unit {location $member}]
    dict set unit_x $index [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $unit]}]
    dict set unit_y $index [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $unit]}]
    dict set unit_size $index [llength $unit]
    dict set unit_clock $index [dict get $domain [[lindex $unit 0] getName]]
    incr index
}

# Stand the APB units in for one point at their centre
# That chain changes clock domain twice, through a lockup latch each way.
set apb_units [lmap item [dict keys $unit_clock] {if {[dict get $unit_clock $item] eq "pclk"} {set item} else continue}]
set items [lmap item [dict keys $unit_clock] {if {[dict get $unit_clock $item] eq "clk"} {set item} else continue}]
if {[llength $apb_units]} {
    dict set unit_x apb [expr {[tcl::mathop::+ {*}[lmap item $apb_units {dict get $unit_x $item}]] / [llength $apb_units]}]
    dict set unit_y apb [expr {[tcl::mathop::+ {*}[lmap item $apb_units {dict get $unit_y $item}]] / [llength $apb_units]}]
    dict set unit_size apb [tcl::mathop::+ {*}[lmap item $apb_units {dict get $unit_size $item}]]
    lappend items apb
}

# Cut the block into one compact region a chain
# Each cut halves the flop count at the median along the longer side of the region. A unit that
# would carry its side past the half goes to the other side, and the cut takes the next ones,
# so that the APB point cannot unbalance two chains.
proc bisect {items parts} {
    global unit_x unit_y unit_size
    if {$parts == 1} { return [list $items] }
    set xs [lmap item $items {dict get $unit_x $item}]
    set ys [lmap item $items {dict get $unit_y $item}]
    set along [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? "unit_x" : "unit_y"}]
    set sorted [lmap pair [lsort -real -index 0 [lmap item $items {list [dict get [set ::$along] $item] $item}]] {lindex $pair 1}]
    set target [expr {[tcl::mathop::+ {*}[lmap item $items {dict get $unit_size $item}]] / 2.0}]
    set count 0
    set low {}
    set high {}
    foreach item $sorted {
        set size [dict get $unit_size $item]
        if {$count + $size / 2.0 <= $target} {
            lappend low $item
            incr count $size
        } else {
            lappend high $item
        }
    }
    return [concat [bisect $low [expr {$parts / 2}]] [bisect $high [expr {$parts / 2}]]]
}
set regions [bisect $items $chain_count]
set apb_region -1
for {set index 0} {$index < $chain_count} {incr index} {
    if {[lsearch -exact [lindex $regions $index] apb] >= 0} {
        set apb_region $index
        lset regions $index [lsearch -all -inline -not -exact [lindex $regions $index] apb]
    }
}

# Order a set of points as a short open path
# Nearest neighbour from the given start, then 2-opt moves among each point's ten nearest,
# with the start held, and the end too where one is given.
proc distance {a b} {
    upvar #0 point_x x point_y y
    expr {abs([dict get $x $a] - [dict get $x $b]) + abs([dict get $y $a] - [dict get $y $b])}
}
proc short_path {items start {end ""}} {
    set remaining [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $items $start] $end]
    set path [list $start]
    set current $start
    while {[llength $remaining]} {
        set best ""
        set best_index 0
        set index 0
        foreach item $remaining {
            set gap [distance $current $item]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set best_index $index
            }
            incr index
        }
        set current [lindex $remaining $best_index]
        set remaining [lreplace $remaining $best_index $best_index]
        lappend path $current
    }
    if {$end ne ""} { lappend path $end }
    set count [llength $path]
    if {$count < 4} { return $path }
    set neighbours {}
    foreach item $path {
        set gaps [lmap other $path {if {$other eq $item} continue; list [distance $item $other] $other}]
        dict set neighbours $item [lmap pair [lrange [lsort -real -index 0 $gaps] 0 9] {lindex $pair 1}]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set improved 0

        # Reverse a stretch where that shortens the path
        set position {}
        set index 0
        foreach item $path {
            dict set position $item $index
            incr index
        }
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set removed [distance $a $b]
            foreach c [dict get $neighbours $a] {
                set added [distance $a $c]
                if {$added >= $removed} break
                set j [dict get $position $c]
                if {$j <= $i + 1 || ($end ne "" && $j == $count - 1)} continue
                if {$j == $count - 1} {
                    set gain [expr {$removed - $added}]
                } else {
                    set d [lindex $path [expr {$j + 1}]]
                    set gain [expr {$removed + [distance $c $d] - $added - [distance $b $d]}]
                }
                if {$gain > 1e-6} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
                    set index [expr {$i + 1}]
                    foreach item [lrange $path $index $j] {
                        dict set position $item $index
                        incr index
                    }
                    set improved 1
                    break
                }
            }
        }

        # Move a single point next to one of its neighbours where that shortens the path
        for {set i 1} {$i < $count} {incr i} {
            set v [lindex $path $i]
            if {$v eq $end} continue
            set before [lindex $path [expr {$i - 1}]]
            if {$i == $count - 1} {
                set saved [distance $before $v]
            } else {
                set after [lindex $path [expr {$i + 1}]]
                set saved [expr {[distance $before $v] + [distance $v $after] - [distance $before $after]}]
            }
            set rest [lreplace $path $i $i]
            set best ""
            foreach c [dict get $neighbours $v] {
                set j [lsearch -exact $rest $c]
                foreach k [list $j [expr {$j + 1}]] {
                    if {$k == 0 || ($end ne "" && $k == [llength $rest])} continue
                    set left [lindex $rest [expr {$k - 1}]]
                    if {$k == [llength $rest]} {
                        set cost [distance $left $v]
                    } else {
                        set right [lindex $rest $k]
                        set cost [expr {[distance $left $v] + [distance $v $right] - [distance $left $right]}]
                    }
                    if {$cost < $saved - 1e-6 && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $k] }
                }
            }
            if {$best ne ""} {
                set path [linsert $rest [lindex $best 1] $v]
                set improved 1
            }
        }
        if {!$improved} break
    }
    return $path
}

# Price a step from one leaf group to the next
# A step costs its distance in um plus rise_penalty for each ps by which the next leaf's clock
# arrives later. A step to an earlier leaf, or one into or out of the entry or the APB run,
# costs its distance only. At 2 um a ps the rises at leaf changes drop by about a third against
# ordering by distance alone, for about 0.5% more scan wire. A larger penalty gains little more,
# because most rises are a few ps between neighbouring leaves.
set rise_penalty 2.0
set group_arrival {}
proc step_cost {from to} {
    global group_arrival rise_penalty
    set cost [distance $from $to]
    if {[dict exists $group_arrival $from] && [dict exists $group_arrival $to]} {
        set rise [expr {[dict get $group_arrival $to] - [dict get $group_arrival $from]}]
        if {$rise > 0} { set cost [expr {$cost + $rise_penalty * $rise}] }
    }
    return $cost
}

# Sum a path's step costs both ways round, from its start to each position
proc running_costs {path costs} {
    upvar $costs cost
    set forward [list 0.0]
    set backward [list 0.0]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
        lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
    }
    return [list $forward $backward]
}

# Order leaf groups as a cheap open path from the entry
# Cheapest next step first, then stretch reversals and moves of one to three groups. The cost
# depends on the direction of a step, so a reversed stretch is priced the other way round.
proc leaf_path {groups entry} {
    set nodes [concat [list $entry] $groups]
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        for {set j 0} {$j < $count} {incr j} {
            if {$i != $j} { set cost($i,$j) [step_cost [lindex $nodes $i] [lindex $nodes $j]] }
        }
    }

    # Take the cheapest next step
    set path 0
    set remaining {}
    for {set node 1} {$node < $count} {incr node} { lappend remaining $node }
    while {[llength $remaining]} {
        set current [lindex $path end]
        set best [lindex $remaining 0]
        foreach node $remaining {
            if {$cost($current,$node) < $cost($current,$best)} { set best $node }
        }
        lappend path $best
        set remaining [lsearch -all -inline -not -exact $remaining $best]
    }

    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0

        # Reverse a stretch where that lowers the cost
        lassign [running_costs $path cost] forward backward
        for {set i 0} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set a [lindex $path $i]
                set b [lindex $path [expr {$i + 1}]]
                set c [lindex $path $j]
                set old [expr {$cost($a,$b) + [lindex $forward $j] - [lindex $forward [expr {$i + 1}]]}]
                set new [expr {$cost($a,$c) + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]]}]
                if {$j < $count - 1} {
                    set d [lindex $path [expr {$j + 1}]]
                    set old [expr {$old + $cost($c,$d)}]
                    set new [expr {$new + $cost($b,$d)}]
                }
                if {$new < $old - 1e-6} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
                    lassign [running_costs $path cost] forward backward
                    set improved 1
                }
            }
        }

        # Move a stretch of one to three groups elsewhere, either way round, where that lowers the cost
        for {set length 1} {$length <= 3} {incr length} {
            for {set i 1} {$i + $length <= $count} {incr i} {
                set last [expr {$i + $length - 1}]
                set head [lindex $path $i]
                set tail [lindex $path $last]
                set before [lindex $path [expr {$i - 1}]]
                set saved $cost($before,$head)
                if {$last < $count - 1} {
                    set after [lindex $path [expr {$last + 1}]]
                    set saved [expr {$saved + $cost($tail,$after) - $cost($before,$after)}]
                }
                set turn [expr {[lindex $backward $last] - [lindex $backward $i] - [lindex $forward $last] + [lindex $forward $i]}]
                set rest [lreplace $path $i $last]
                set best ""
                for {set k 1} {$k <= [llength $rest]} {incr k} {
                    if {$k == $i} continue
                    set left [lindex $rest [expr {$k - 1}]]
                    foreach {first final extra turned} [list $head $tail 0.0 0 $tail $head $turn 1] {
                        set added [expr {$cost($left,$first) + $extra}]
                        if {$k < [llength $rest]} {
                            set right [lindex $rest $k]
                            set added [expr {$added + $cost($final,$right) - $cost($left,$right)}]
                        }
                        if {$added < $saved - 1e-6 && ($best eq "" || $added < [lindex $best 0])} {
                            set best [list $added $k $turned]
                        }
                    }
                }
                if {$best ne ""} {
                    set stretch [lrange $path $i $last]
                    if {[lindex $best 2]} { set stretch [lreverse $stretch] }
                    set path [linsert $rest [lindex $best 1] {*}$stretch]
                    lassign [running_costs $path cost] forward backward
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lmap node [lrange $path 1 end] {lindex $nodes $node}]
}

# Order units by the clock leaf of their first flop
# Each leaf's units run as a short path from the previous unit toward the next leaf, or toward the
# exit point after the last leaf. The APB point forms a group of its own and is kept off both
# ends of the path, as its lockup latches need a clk flop on either side.
proc leaf_order {items entry {exit ""}} {
    global units leaf leaf_arrival point_x point_y group_arrival
    set members {}
    foreach item $items {
        dict lappend members [expr {$item eq "apb" ? "apb" : "leaf:[dict get $leaf [[lindex $units $item 0] getName]]"}] $item
    }
    dict for {key group} $members {
        dict set point_x $key [expr {[tcl::mathop::+ {*}[lmap item $group {dict get $point_x $item}]] / [llength $group]}]
        dict set point_y $key [expr {[tcl::mathop::+ {*}[lmap item $group {dict get $point_y $item}]] / [llength $group]}]
        if {$key ne "apb"} { dict set group_arrival $key [dict get $leaf_arrival [string range $key 5 end]] }
    }
    set groups [leaf_path [dict keys $members] $entry]
    if {[llength $groups] > 2} {
        if {[lindex $groups 0] eq "apb"} { set groups [linsert [lrange $groups 1 end] 1 apb] }
        if {[lindex $groups end] eq "apb"} { set groups [linsert [lrange $groups 0 end-1] end-1 apb] }
    }

    # Run through each leaf
    set path {}
    set current $entry
    foreach key $groups toward [concat [lrange $groups 1 end] [list $exit]] {
        set run [lrange [short_path [concat [list $current] [dict get $members $key]] $current $toward] 1 end]
        if {$toward ne ""} { set run [lrange $run 0 end-1] }
        lappend path {*}$run
        set current [lindex $run end]
    }
    return $path
}

# Give each chain the nearest free region to its scan_in pin
proc pin_location {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set point_x $unit_x
set point_y $unit_y
set free [lsearch -all [lrepeat $chain_count 1] 1]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [pin_location "scan_in\[$chain\]"] pin_x pin_y
    set best ""
    foreach index $free {
        set items [lindex $regions $index]
        set x [expr {[tcl::mathop::+ {*}[lmap item $items {dict get $unit_x $item}]] / [llength $items]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $items {dict get $unit_y $item}]] / [llength $items]}]
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index] }
    }
    set region [lindex $best 1]
    set free [lsearch -all -inline -not -exact $free $region]
    set items [lindex $regions $region]

    # Order the region by leaf from the scan_in pin
    dict set point_x pin $pin_x
    dict set point_y pin $pin_y
    if {$region == $apb_region} { lappend items apb }
    set path [leaf_order $items pin]

    # Order the APB run by leaf too, from the unit before it toward the one after it
    set at [lsearch -exact $path apb]
    if {$at >= 0} {
        foreach {name offset} {entry -1 exit 1} {
            dict set point_x $name [dict get $point_x [lindex $path [expr {$at + $offset}]]]
            dict set point_y $name [dict get $point_y [lindex $path [expr {$at + $offset}]]]
        }
        set path [lreplace $path $at $at {*}[leaf_order $apb_units entry exit]]
    }
    lappend orders [concat {*}[lmap item $path {lindex $units $item}]]
}

# Check the balance
set lengths [lmap order $orders {llength $order}]
puts "chain lengths: $lengths"
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    error "chains differ by more than 10%: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    error "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] flops"
}

# Check that each chain passes through a leaf only once
# A unit counts under the leaf of its first flop.
set unit_leaf {}
foreach unit $units {
    foreach member $unit { dict set unit_leaf [$member getName] [dict get $leaf [[lindex $unit 0] getName]] }
}
set chain 0
foreach order $orders {
    set entered {}
    set previous ""
    foreach flop $order {
        set here [dict get $unit_leaf [$flop getName]]
        if {$here ne $previous} {
            if {[dict exists $entered $here]} { error "chain $chain enters leaf $here twice" }
            dict set entered $here 1
            set previous $here
        }
    }
    incr chain
}

# Stitch each chain
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_count 0
set definition [open $results/cts/scan_chains.txt w]
puts $definition "# Scan chains after ordering, written by flow/stages/scan_order.tcl"
puts $definition "# chain position instance clock; each SDFH drives the next stage from QN and inverts the bit"
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $orders $chain]
    set stages {}
    set net [lindex $heads $chain]
    set position 0
    set previous ""
    foreach flop $members {
        set clock [dict get $domain [$flop getName]]
        if {$previous ne ""} {
            set net [output_net $previous QN]
            set previous_clock [dict get $domain [$previous getName]]

            # Hold the bit for half a cycle where the chain changes clock domain
            if {$previous_clock ne $clock} {
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
                incr latch_count
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "[$latch getName]_Q"]
                [$latch findITerm Q] connect $net
                puts $definition "$chain $position [netlist_name $latch] $previous_clock lockup"
                lappend stages $latch
            }
        }
        [$flop findITerm SI] connect $net
        puts $definition "$chain $position [netlist_name $flop] $clock"
        lappend stages $flop
        incr position
        set previous $flop
    }
    [lindex $tails $chain] connect [output_net $previous QN]
    lappend new_chains $stages
}
close $definition
puts "stitched $chain_count chains with $latch_count lockup latches"
puts "ordered: [step_summary $new_chains]"
puts "ordered: [leaf_summary $new_chains]"
global_connect

# Legalize the lockup latches
detailed_placement
check_placement -verbose

# Read the constraints again for the new latches
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 4_1_scan_order
save_stage $results/cts/4_1_scan_order.odb
