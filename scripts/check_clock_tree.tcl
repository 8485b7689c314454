# Clock tree check

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 47.0

proc fail {message} {
    puts "check_clock_tree: FAIL: $message"
    exit 2
}

foreach name {CHECK_DB PLATFORM_DIR FLOW_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(CHECK_DB)
if {![file isfile $database]} { fail "cannot read $database" }
if {[catch {
    source flow/stages/setup.tcl
    open_stage $database 0
} error]} { fail $error }

# Read parasitics
# The final stage writes its extraction beside the database; earlier databases use the estimate.
set spef [file rootname $database].spef
if {[file isfile $spef]} {
    puts "reading $spef"
    foreach corner {slow fast} { read_spef -corner $corner $spef }
} else {
    puts "no extracted parasitics, using the placement estimate"
    estimate_parasitics -placement
}
set ::clock_tree_built 1
if {[catch { read_sdc $::env(FLOW_SDC) } error]} { fail $error }

# Find the port registers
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

# Check each corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} { fail "clk reaches no register with a propagated latency" }
set failures 0
foreach corner {slow fast} {
    set times {}
    set port_times {}
    dict for {pin corners} [dict get $latencies clk] {
        if {![dict exists $corners $corner]} { fail "no $corner latency at [get_full_name $pin]" }
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest < 1.0} { fail "clk has no clock tree (latest arrival $latest ps)" }
    if {![llength $port_times]} { fail "no port register found at $corner" }
    set port_spread [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
    puts [format "%-4s registers %d  insertion mean %.1f earliest %.1f latest %.1f ps  skew %.1f ps  port registers %d within %.1f ps of the mean" \
        $corner [llength $times] $mean $earliest $latest [expr {$latest - $earliest}] [llength $port_times] $port_spread]
    foreach {label value limit} [list "latest insertion" $latest $insertion_limit \
                                      "skew" [expr {$latest - $earliest}] $skew_limit \
                                      "port registers from the mean" $port_spread $port_limit] {
        if {$value <= $limit} {
            puts [format "  ok    %s %s %.1f ps, limit %.0f ps" $corner $label $value $limit]
        } else {
            puts [format "  FAIL  %s %s %.1f ps, limit %.0f ps" $corner $label $value $limit]
            incr failures
        }
    }
}
puts "check_clock_tree: [expr {6 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
