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
set ::env(FLOW_CORNERS) {slow typical fast}
if {[catch {
    source flow/stages/setup.tcl
    open_stage $database 0
} error]} { fail $error }

# Read parasitics
# CHECK_SPEF names a file of parasitics, such as the global-route estimate. Otherwise the
# extraction beside the database is read, and a database without one uses the placement estimate.
set spef [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file isfile $spef]} { fail "cannot read $spef" }
}
if {[file isfile $spef]} {
    puts "reading $spef"
    foreach corner $flow_corners { read_spef -corner $corner $spef }
    set source [file tail $spef]
} else {
    puts "no parasitics file, using the placement estimate"
    estimate_parasitics -placement
    set source "placement estimate"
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

# Read the worst slew at a pin in one corner, in ps
proc pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        fail "cannot read the slew at [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Check each corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} { fail "clk reaches no register with a propagated latency" }
set failures 0
set checked 0
puts "clk arrivals from $source"
puts [format "%-8s %9s %9s %9s %9s %8s %12s %12s" corner registers mean earliest latest skew "port spread" "pin slew"]
foreach corner $flow_corners {
    set times {}
    set port_times {}
    set slew 0.0
    dict for {pin arrivals} [dict get $latencies clk] {
        if {![dict exists $arrivals $corner]} { fail "no $corner latency at [get_full_name $pin]" }
        set time [expr {[dict get $arrivals $corner] * 1e12}]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times $time }
        set this_slew [pin_slew $pin $corner]
        if {$this_slew > $slew} {
            set slew $this_slew
            set slew_pin [get_full_name $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest < 1.0} { fail "clk has no clock tree (latest arrival $latest ps)" }
    if {![llength $port_times]} { fail "no port register found at $corner" }
    set port_spread [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
    puts [format "%-8s %9d %9.1f %9.1f %9.1f %8.1f %12.1f %12.1f" $corner [llength $times] $mean $earliest $latest \
        [expr {$latest - $earliest}] $port_spread $slew]
    dict set figures $corner [list $latest [expr {$latest - $earliest}] $port_spread]
    dict set slew_pins $corner $slew_pin
}
dict for {corner pin} $slew_pins { puts "$corner worst clock-pin slew at $pin" }
foreach corner $flow_corners {
    lassign [dict get $figures $corner] latest skew port_spread
    foreach {label value limit} [list "latest insertion" $latest $insertion_limit "skew" $skew $skew_limit \
                                      "port registers from the mean" $port_spread $port_limit] {
        incr checked
        if {$value <= $limit} {
            puts [format "  ok    %s %s %.1f ps, limit %.0f ps" $corner $label $value $limit]
        } else {
            puts [format "  FAIL  %s %s %.1f ps, limit %.0f ps" $corner $label $value $limit]
            incr failures
        }
    }
}
puts "check_clock_tree: [expr {$checked - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
