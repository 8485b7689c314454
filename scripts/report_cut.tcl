# Line-macro cut report

proc fail {message} {
    puts "report_cut: FAIL: $message"
    exit 2
}

if {![info exists ::env(CHECK_DB)]} { fail "CHECK_DB is not set" }
set database $::env(CHECK_DB)
if {![file isfile $database]} { fail "cannot read $database" }
puts "reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Place the cut through the west line macros
# The pairs stand back to back, so the middle of the span falls in the gap between them and would
# cross no macro. The cut runs through the middle of the west macro of each pair instead.
set west_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend west_macros [[$inst getBBox] xMin] $inst }
}
if {[llength $west_macros] != 8} { fail "expected four fakeram7_64x256 macros, found [expr {[llength $west_macros] / 2}]" }
set box [[lindex [lsort -stride 2 -integer -index 0 $west_macros] 1] getBBox]
set cut_x [expr {([$box xMin] + [$box xMax]) / 2}]
set core [$block getCoreArea]
puts [format "cut at x = %.3f um, across the core from y = %.3f to %.3f um" \
    [expr {double($cut_x) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Count the wires across the cut
# Each route guide on a horizontal layer that spans the cut line stands for one wire across it.
set crossings {}
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        incr guides
        set guide_box [$guide getBox]
        if {[$guide_box xMin] < $cut_x && [$guide_box xMax] > $cut_x} { dict incr crossings [[$guide getLayer] getName] }
    }
}
if {!$guides} { fail "the database holds no route guides; run global routing first" }

# Count the free tracks
# A track is free unless it runs over a macro (M1 to M4 are obstructed) or within a supply
# strap's reach, which is half the layer's width plus its spacing.
set total_used 0
set total_free 0
foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set keepouts {}
    if {[$layer getRoutingLevel] <= 4} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set macro_box [$inst getBBox]
            if {[$macro_box xMin] < $cut_x && [$macro_box xMax] > $cut_x} {
                lappend keepouts [list [$macro_box yMin] [$macro_box yMax]]
            }
        }
    }
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {[$wire xMin] < $cut_x && [$wire xMax] > $cut_x} {
                    lappend keepouts [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
                }
            }
        }
    }
    set tracks 0
    set free 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < [$core yMin] || $y > [$core yMax]} continue
        incr tracks
        set blocked 0
        foreach keepout $keepouts {
            if {$y > [lindex $keepout 0] && $y < [lindex $keepout 1]} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    set used [expr {[dict exists $crossings $layer_name] ? [dict get $crossings $layer_name] : 0}]
    incr total_used $used
    incr total_free $free
    puts [format "%-3s tracks %5d  free %5d  crossing wires %5d  use of free tracks %5.1f%%" \
        $layer_name $tracks $free $used [expr {$free ? 100.0 * $used / $free : 0}]]
}
if {!$total_free} { fail "no free track on M2, M4 or M6 at the cut" }
puts [format "all layers: %d crossing wires on %d free tracks, %.1f%%" $total_used $total_free \
    [expr {100.0 * $total_used / $total_free}]]
