# Clock tree

source flow/stages/setup.tcl
open_stage $results/place/3_3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Cells by stage
set trunk_cell BUFx24_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL
set half_cell BUFx24_ASAP7_75t_SL
set quadrant_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set leaf_cell BUFx4f_ASAP7_75t_SL
set sram_leaf_cell BUFx4f_ASAP7_75t_SL
set leaf_sinks 16
set tap_loads 10
set trunk_spacing 90.0
set columns 4
set rows 4

# Collect the clock sinks of clk
# Every clock gate, SRAM and register of the domain hangs on the port's net before the tree.
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set srams {}
set registers {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
puts "clk: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs on the port's net"

# Find the port registers
# They get leaves of their own, so that their arrival can be set apart from the rest.
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [[$path_end vertex] pin]
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [[[$path_end path] start_path] pin]
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
puts "[dict size $port_registers] port registers"

# Geometry helpers
proc pin_xy {iterm} {
    global dbu
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc region_of {point} {
    global core_x0 core_y0 core_x1 core_y1 columns rows
    lassign $point x y
    set column [expr {int(($x - $core_x0) / ($core_x1 - $core_x0) * $columns)}]
    set row [expr {int(($y - $core_y0) / ($core_y1 - $core_y0) * $rows)}]
    set column [expr {min(max($column, 0), $columns - 1)}]
    set row [expr {min(max($row, 0), $rows - 1)}]
    return [expr {$row * $columns + $column}]
}
proc region_centre {region} {
    global core_x0 core_y0 core_x1 core_y1 columns rows
    set column [expr {$region % $columns}]
    set row [expr {$region / $columns}]
    return [list [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
                 [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]]
}

# Move a point off the macros and their halo to the nearest placeable point
set macro_boxes {}
set keepout 3.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box yMin] / double($dbu) - $keepout}] \
                              [expr {[$box xMax] / double($dbu) + $keepout}] [expr {[$box yMax] / double($dbu) + $keepout}]]
}
proc placeable {point} {
    global macro_boxes core_x0 core_y0 core_x1 core_y1
    lassign $point x y
    set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 3.0)}]
    set y [expr {min(max($y, $core_y0 + 1.0), $core_y1 - 1.0)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
            set best {}
            foreach move $moves {
                lassign $move dx dy
                set nx [expr {$x + $dx}]
                set ny [expr {$y + $dy}]
                if {$nx < $core_x0 + 1.0 || $nx > $core_x1 - 3.0 || $ny < $core_y0 + 1.0 || $ny > $core_y1 - 1.0} continue
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
            }
            lassign $best distance x y
        }
    }
    return [list $x $y]
}

# Split {pin {x y}} items into compact clusters of at most limit items
# Each cut is at the median along the longer side of the cluster's extent.
proc split_sinks {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items {lindex $item 1 0}]
    set ys [lmap item $items {lindex $item 1 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index [list 1 $axis] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# Put a buffer in front of a set of loads and mark its output net as a clock
# insert_buffer appends a number to both names, so the name given back is the buffer's own.
proc drive {cell net loads point name} {
    lassign $point x y
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
                    -buffer_name $name -net_name ${name}_clk -load_pins_on_diff_nets]
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return [$inst getName]
}
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc input_pin {name} {
    return [get_pins $name/A]
}

# Clone each clock gate once per region of its registers
# A group of fewer than min_group registers joins the gate's nearest larger group. A clone with
# one small leaf arrives well before the loaded ones, even as the smallest cell. A group of more
# than gate_sinks registers is cut into compact halves with a clone each, because a gate with
# sixteen leaves spread over 46 um needs the largest cell and still arrived 55 ps later on the
# routed wires than in the placement estimate, with no larger cell left to tune it with.
set min_group 24
set gate_sinks 128
set branches {}
foreach gate $gates {
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend groups [region_of [pin_xy $iterm]] $iterm
    }
    set large [dict filter $groups script {region pins} {expr {[llength $pins] >= $min_group}}]
    if {![dict size $large]} {
        set largest [lindex [lsort -integer -decreasing -index 1 [lmap {region pins} $groups {list $region [llength $pins]}]] 0 0]
        set large [dict create $largest {}]
    }
    set merged {}
    dict for {region pins} $groups {
        if {[dict exists $large $region]} {
            dict lappend merged $region {*}$pins
            continue
        }
        set here [centroid [lmap pin $pins {pin_xy $pin}]]
        set best ""
        foreach other [dict keys $large] {
            lassign [region_centre $other] ox oy
            set distance [expr {abs($ox - [lindex $here 0]) + abs($oy - [lindex $here 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
        }
        dict lappend merged [lindex $best 1] {*}$pins
    }
    set parts {}
    dict for {region pins} $merged {
        set part 0
        foreach cluster [split_sinks [lmap pin $pins {list $pin [pin_xy $pin]}] $gate_sinks] {
            lappend parts [list $region $part [lmap item $cluster {lindex $item 0}]]
            incr part
        }
    }
    set first 1
    set gate_name [$gate getName]
    foreach item $parts {
        lassign $item region part pins
        if {$first} {
            set clone $gate
            set first 0
        } else {
            set clone_name ${gate_name}_r$region[expr {$part ? "_$part" : ""}]
            place_inst -name $clone_name -cell [[$gate getMaster] getName] -location [centroid [lmap pin $pins {pin_xy $pin}]] -status PLACED
            set clone [$block findInst $clone_name]
            foreach pin {ENA SE CLK} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block ${clone_name}_gclk]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach pin $pins {
                $pin disconnect
                $pin connect $clone_net
            }
        }
        $clone setLocation {*}[lmap v [centroid [lmap pin $pins {pin_xy $pin}]] {expr {int($v * $dbu)}}]
        dict lappend branches $region [list gate $clone $pins]
    }
}

# Group the ungated sinks by region
set ungated {}
set ungated_srams {}
foreach iterm $registers {
    dict lappend ungated [region_of [pin_xy $iterm]] $iterm
}
foreach iterm $srams {
    dict lappend ungated_srams [region_of [pin_xy $iterm]] $iterm
}

# Build the leaves
# Each leaf buffer drives one cluster of registers of one branch. Port registers form clusters
# of their own. Each SRAM clock pin gets a leaf buffer beside the pin.
set leaf_count 0
proc build_leaves {branch_net pins label} {
    global leaf_cell leaf_count port_registers leaf_sinks
    set port_items {}
    set other_items {}
    foreach pin $pins {
        set item [list $pin [pin_xy $pin]]
        if {[dict exists $port_registers [[$pin getInst] getName]]} {
            lappend port_items $item
        } else {
            lappend other_items $item
        }
    }
    set leaves {}
    foreach items [list $port_items $other_items] {
        if {![llength $items]} continue
        foreach cluster [split_sinks $items $leaf_sinks] {
            set point [centroid [lmap item $cluster {lindex $item 1}]]
            set loads [lmap item $cluster {sta_pin [lindex $item 0]}]
            lappend leaves [drive $leaf_cell $branch_net $loads [placeable $point] clkleaf_${label}_$leaf_count]
            incr leaf_count
        }
    }
    return $leaves
}

# Size a branch driver by the number of leaves it drives
proc branch_master {sizes leaves} {
    foreach {most master} $sizes {
        if {$leaves <= $most} { return $master }
    }
}
set gate_sizes {2 ICGx2_ASAP7_75t_SL 4 ICGx3_ASAP7_75t_SL 6 ICGx4_ASAP7_75t_SL 8 ICGx5_ASAP7_75t_SL
                11 ICGx6p67DC_ASAP7_75t_SL 1000 ICGx8DC_ASAP7_75t_SL}
set buffer_sizes {2 BUFx3_ASAP7_75t_SL 4 BUFx4f_ASAP7_75t_SL 6 BUFx6f_ASAP7_75t_SL 9 BUFx8_ASAP7_75t_SL
                  12 BUFx10_ASAP7_75t_SL 1000 BUFx12f_ASAP7_75t_SL}

# Leaves under each gate clone
set region_loads {}
dict for {region list} $branches {
    foreach branch $list {
        lassign $branch kind gate pins
        set gclk [[$gate findITerm GCLK] getNet]
        set leaves [build_leaves [$gclk getName] $pins r$region]
        replace_cell [$gate getName] [branch_master $gate_sizes [llength $leaves]]
        dict lappend region_loads $region [list [get_pins [$gate getName]/CLK] [pin_xy [$gate findITerm CLK]]]
    }
}

# Leaves and a branch buffer for the ungated sinks of each region
set clock_name [$clock_net getName]
set sram_leaves {}
for {set region 0} {$region < $columns * $rows} {incr region} {
    set leaves {}
    if {[dict exists $ungated $region]} {
        lappend leaves {*}[build_leaves $clock_name [dict get $ungated $region] r$region]
    }
    if {[dict exists $ungated_srams $region]} {
        foreach iterm [dict get $ungated_srams $region] {
            set box [$iterm getBBox]
            set point [placeable [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
            dict lappend sram_leaves $region [drive $sram_leaf_cell $clock_name [sta_pin $iterm] $point clkleaf_sram_$leaf_count]
            incr leaf_count
        }
    }
    if {![llength $leaves]} continue
    set points [lmap leaf $leaves {pin_xy [[$block findInst $leaf] findITerm A]}]
    set name [drive [branch_master $buffer_sizes [llength $leaves]] $clock_name [lmap leaf $leaves {input_pin $leaf}] \
                  [placeable [centroid $points]] clkbranch_r$region]
    dict lappend region_loads $region [list [input_pin $name] [pin_xy [[$block findInst $name] findITerm A]]]
}
puts "$leaf_count leaf buffers"

# Region taps
# A tap drives at most tap_loads branch drivers. A region with more gets several taps, each at
# the centre of its own group, so that every branch keeps the same number of stages.
set taps {}
set tap_count 0
dict for {region loads} $region_loads {
    foreach group [split_sinks $loads $tap_loads] {
        set point [placeable [centroid [lmap load $group {lindex $load 1}]]]
        dict set taps [drive $tap_cell $clock_name [lmap load $group {lindex $load 0}] $point clktap_r${region}_$tap_count] $point
        incr tap_count
    }
}

# SRAM taps
# Each SRAM leaf gets a tap of its own beside it, so that its pin arrives one branch stage and
# part of a loaded tap ahead of the registers, and the tap and the leaf give the tuning two
# ladders. The fakeram needs 50 ps of hold on every input, and the pins are scheduled ahead of
# the registers that write them.
dict for {region leaves} $sram_leaves {
    foreach leaf $leaves {
        set point [placeable [pin_xy [[$block findInst $leaf] findITerm A]]]
        dict set taps [drive $tap_cell $clock_name [input_pin $leaf] $point clktap_sram_r${region}_$tap_count] $point
        incr tap_count
    }
}
puts "[dict size $taps] taps in [dict size $region_loads] regions"

# Quadrant buffers, half buffers and the root
# The distribution is an H: the root at the centre of the core drives a buffer at the centre of
# each half, and each of those the buffers at the centres of its two quadrants. No net of it is
# longer than about 60 um, because with routed wires a root net with four 90 um arms put 200 ps
# of slew on the quadrant buffers.
set half_columns [expr {$columns / 2}]
set half_rows [expr {$rows / 2}]
set quadrants {}
dict for {tap point} $taps {
    set region [region_of $point]
    set quadrant [expr {($region / $columns) / $half_rows * 2 + ($region % $columns) / $half_columns}]
    dict lappend quadrants $quadrant $tap
}
# A tap farther than quadrant_reach from its quadrant buffer gets a relay buffer halfway. A
# quadrant net that reached eight taps over 72 by 60 um put 185 ps of slew on its farthest tap at
# SS extracted, and the leaves below that tap arrived 50 ps after the rest (run D1).
set quadrant_reach 45.0
set halves {}
set relays 0
dict for {quadrant list} $quadrants {
    set x [expr {$core_x0 + (($quadrant % 2) + 0.5) * ($core_x1 - $core_x0) / 2}]
    set y [expr {$core_y0 + (($quadrant / 2) + 0.5) * ($core_y1 - $core_y0) / 2}]
    set point [placeable [list $x $y]]
    lassign $point x y
    set loads {}
    foreach tap $list {
        lassign [dict get $taps $tap] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) <= $quadrant_reach} {
            lappend loads [input_pin $tap]
            continue
        }
        set relay [drive $tap_cell $clock_name [input_pin $tap] [placeable [list [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]]] \
                       clkrelay_$quadrant]
        lappend loads [input_pin $relay]
        incr relays
    }
    dict lappend halves [expr {$quadrant % 2}] [drive $quadrant_cell $clock_name $loads $point clkquad_$quadrant]
}
puts "$relays relay buffers"
set half_buffers {}
set centre_y [expr {($core_y0 + $core_y1) / 2}]
dict for {half list} $halves {
    set x [expr {$core_x0 + ($half + 0.5) * ($core_x1 - $core_x0) / 2}]
    lappend half_buffers [drive $half_cell $clock_name [lmap name $list {input_pin $name}] [placeable [list $x $centre_y]] clkhalf_$half]
}
set root_point [placeable [list [expr {($core_x0 + $core_x1) / 2}] $centre_y]]
set root [drive $root_cell $clock_name [lmap name $half_buffers {input_pin $name}] $root_point clkroot]

# Trunk from the pin to the root
# It runs south through the west band and then east along the staging band, with buffers at
# equal spacing and the first one beside the pin.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {$core_y1 - 1.0}]
lassign $root_point root_x root_y
set south [expr {$pin_y - $root_y}]
set east [expr {$root_x - $pin_x}]
set length [expr {$south + $east}]
set segments [expr {int(ceil($length / $trunk_spacing))}]
set load $root
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
    set distance [expr {$length * $index / $segments}]
    if {$distance <= $south} {
        set point [list $pin_x [expr {$pin_y - $distance}]]
    } else {
        set point [list [expr {$pin_x + $distance - $south}] $root_y]
    }
    set load [drive $trunk_cell $clock_name [input_pin $load] [placeable $point] clktrunk_$index]
}
puts "trunk of $segments buffers, [format %.1f $length] um"

# Build the pclk tree with the tree builder
# The APB domain is small and sits in one corner, so the builder's own tree serves it. Its dummy
# loads, which only slow its early branches, are left out.
set pclk_nets [list [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin_net [[$inst findITerm CLK] getNet]
    if {[$clock_pin_net getName] eq [lindex $pclk_nets 0]} { lappend pclk_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $pclk_nets -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -sink_clustering_enable -dont_use_dummy_load

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Tune the tree against the placement estimate
# The global-route stage tunes it again against routed wires.
source flow/stages/clock_tune.tcl
tune_clock_tree -placement
detailed_placement
estimate_parasitics -placement

# Report insertion and skew
set report [open $reports/4_cts_clock.rpt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set times {}
        set port_times {}
        dict for {pin corners} [dict get $latencies $clock] {
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend times $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-4s %-4s registers %5d  insertion mean %6.1f min %6.1f max %6.1f ps  skew %5.1f ps" \
            $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        if {[llength $port_times]} {
            append line [format "  port registers %d within %.1f ps" [llength $port_times] \
                [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]]
        }
        puts $line
        puts $report $line
    }
}
close $report
report_clock_skew -setup -digits 1 >> $reports/4_cts_clock.rpt

report_stage 4_cts
save_stage $results/cts/4_cts.odb
