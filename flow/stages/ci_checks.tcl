# Placement checks for CI

source flow/stages/setup.tcl
open_stage $results/place/3_2_scan_stitch.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "ci: FAIL $message"
    incr failures
}

# Check that every endpoint is constrained
set report $reports/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set problems [string trim [read $handle]]
close $handle
if {$problems ne ""} {
    puts $problems
    fail "check_setup reports problems, see $report"
} else {
    puts "ci: check_setup clean"
}

# Check that the macros are legal
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 6} {
    fail "expected 6 macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
            && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "$name covers row [$row getName]"
            break
        }
    }
}
puts "ci: [llength $macros] macros checked"

# Check that every supply pin is connected and the grid is whole
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} { puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on their supply"
} else {
    puts "ci: every supply pin connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid of $net: $message"
    } else {
        puts "ci: grid of $net connected"
    }
}

if {$failures} {
    error "$failures CI checks failed"
}
puts "ci: all checks passed"
