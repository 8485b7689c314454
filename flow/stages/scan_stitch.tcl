# Scan chain stitching

source flow/stages/setup.tcl
open_stage $results/place/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Sort the scan flops by clock domain
set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} {
            error "$name is clocked by both [dict get $domain $name] and $clock"
        }
        dict set domain $name $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domain [$inst getName]]} {
        error "[$inst getName] has no clock"
    }
    lappend flops $inst
}
puts "[llength $flops] scan flops, [llength [lsearch -all [dict values $domain] pclk]] on pclk"

# Find the flop that only this flop's output feeds, directly or through one inverter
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
    if {$net eq "NULL"} { return "" }
    set load [sole_load $net]
    if {$load eq ""} { return "" }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match INVx* $master]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL"} { return "" }
        set load [sole_load $out_net]
        if {$load eq ""} { return "" }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
    }
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} { return $inst }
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
foreach flop $flops {
    if {![dict exists $visited [$flop getName]]} {
        error "[$flop getName] closes a loop of sole loads"
    }
}
puts "[llength $units] units, [expr {[llength $flops] - [llength $units]}] flops held behind another"

# Order the units along a serpentine of horizontal stripes
set core [$block getCoreArea]
set stripe [expr {([$core yMax] - [$core yMin]) / 16}]
proc serpentine_key {unit} {
    global core stripe
    set x 0
    set y 0
    foreach member $unit {
        lassign [$member getLocation] member_x member_y
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
    }
    set x [expr {$x / [llength $unit]}]
    set y [expr {$y / [llength $unit]}]
    set band [expr {int(($y - [$core yMin]) / $stripe)}]
    set along [expr {$band % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
    return [list $band $along]
}
set keyed {clk {} pclk {}}
foreach unit $units {
    dict lappend keyed [dict get $domain [[lindex $unit 0] getName]] [list {*}[serpentine_key $unit] $unit]
}
proc serpentine_order {items} {
    set sorted [lsort -real -index 1 $items]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}
set core_units [serpentine_order [dict get $keyed clk]]
set apb_units [serpentine_order [dict get $keyed pclk]]

# Split into chains of equal length
# The pclk flops join the chain that passes nearest to them, in one run in its middle,
# so that chain changes clock domain twice and every chain starts and ends on clk.
set apb_count 0
foreach unit $apb_units { incr apb_count [llength $unit] }
set total [llength $flops]
set apb_x 0.0
set apb_y 0.0
foreach unit $apb_units {
    foreach member $unit {
        lassign [$member getLocation] x y
        set apb_x [expr {$apb_x + $x}]
        set apb_y [expr {$apb_y + $y}]
    }
}
set nearest 0
if {$apb_count} {
    set apb_x [expr {$apb_x / $apb_count}]
    set apb_y [expr {$apb_y / $apb_count}]
    set best_distance 1e30
    set index 0
    foreach unit $core_units {
        lassign [[lindex $unit 0] getLocation] x y
        set distance [expr {abs($x - $apb_x) + abs($y - $apb_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $index
        }
        incr index
    }
}
set apb_chain [expr {min($chain_count - 1, $nearest * $chain_count / max(1, [llength $core_units]))}]
set chains {}
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quota [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    if {$chain == $apb_chain} { set quota [expr {$quota - $apb_count}] }
    set members {}
    set length 0
    while {$index < [llength $core_units] && ($length < $quota || $chain == $chain_count - 1)} {
        set unit [lindex $core_units $index]
        lappend members $unit
        incr length [llength $unit]
        incr index
    }
    if {$chain == $apb_chain && $apb_count} {
        set middle [expr {[llength $members] / 2}]
        set members [linsert $members $middle {*}$apb_units]
    }
    lappend chains [concat {*}$members]
}

# Report and check the balance
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chain lengths: $lengths"
if {$longest > 1.1 * $shortest} {
    error "chains differ by more than 10%: $lengths"
}

# Connect a pin to a net by name, creating the net
proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Name an instance as the netlist writes it
proc netlist_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Stitch each chain
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_count 0
set definition [open $results/place/scan_chains.txt w]
puts $definition "# Scan chains after stitching, written by flow/stages/scan_stitch.tcl"
puts $definition "# chain position instance clock; each SDFH drives the next stage from QN and inverts the bit"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Drive the first stage from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    connect_pin [[lindex $members 0] findITerm SI] $net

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
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "[$latch getName]_Q"]
                [$latch findITerm Q] connect $net
                puts $definition "$chain $position [netlist_name $latch] $previous_clock lockup"
            }
            connect_pin [$flop findITerm SI] $net
        }
        puts $definition "$chain $position [netlist_name $flop] $clock"
        incr position
        set previous $flop
    }

    # Drive scan_out from the last stage
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [output_net $previous QN]
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old_net
    }
}
close $definition
puts "stitched $chain_count chains with $latch_count lockup latches"
global_connect

# Read the constraints again, because the lockup latches did not exist when they were first read
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 3_2_scan_stitch
save_stage $results/place/3_2_scan_stitch.odb
