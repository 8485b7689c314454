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
# Every sink of clk counts: the registers and the SRAM clock pins. The port registers are measured
# from the mean of the registers, as signoff measures them; the SRAM pins are printed as rows of
# their own.
set latencies [::clock_arrival::latencies {}]
if {![dict exists $latencies clk]} { fail "clk reaches no register with a propagated latency" }
set macro_masters [::clock_arrival::macros]
if {![llength $macro_masters]} { fail "the database holds no SRAM master" }
set sram_pins {}
dict for {pin arrivals} [dict get $latencies clk] {
    if {[[[$pin instance] cell] name] in $macro_masters} { lappend sram_pins $pin }
}
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr sram_count }
}
if {[llength $sram_pins] != $sram_count} {
    fail "[llength $sram_pins] SRAM clock pins carry a clk arrival, the block holds $sram_count SRAMs"
}
set failures 0
set checked 0
puts "clk arrivals from $source"
puts [format "%-8s %6s %5s %9s %9s %9s %9s %8s %12s %12s" corner sinks SRAMs "reg mean" earliest latest "reg latest" skew \
          "port spread" "pin slew"]
foreach corner $flow_corners {
    set times {}
    set register_times {}
    set port_times {}
    set slew 0.0
    dict for {pin arrivals} [dict get $latencies clk] {
        if {![dict exists $arrivals $corner]} { fail "no $corner latency at [get_full_name $pin]" }
        set time [expr {[dict get $arrivals $corner] * 1e12}]
        lappend times $time
        if {$pin in $sram_pins} continue
        lappend register_times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times $time }
        set this_slew [pin_slew $pin $corner]
        if {$this_slew > $slew} {
            set slew $this_slew
            set slew_pin [get_full_name $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set register_latest [tcl::mathfunc::max {*}$register_times]
    if {$latest < 1.0} { fail "clk has no clock tree (latest arrival $latest ps)" }
    if {![llength $port_times]} { fail "no port register found at $corner" }
    set port_spread [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
    puts [format "%-8s %6d %5d %9.1f %9.1f %9.1f %9.1f %8.1f %12.1f %12.1f" $corner [llength $times] [llength $sram_pins] \
              $mean $earliest $latest $register_latest [expr {$latest - $earliest}] $port_spread $slew]
    dict set figures $corner [list $latest [expr {$latest - $earliest}] $port_spread]
    dict set slew_pins $corner $slew_pin
    dict set register_figures $corner [list $mean [tcl::mathfunc::min {*}$register_times] $register_latest]
}
puts "SRAM clock pins, arrival in ps"
puts [format "%-28s %s" pin [join [lmap corner $flow_corners {format %9s $corner}] ""]]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set arrivals [dict get $latencies clk $pin]
    puts [format "%-28s %s" [get_full_name $pin] [join [lmap corner $flow_corners {format %9.1f [expr {[dict get $arrivals $corner] * 1e12}]}] ""]]
}
puts "registers only, in ps"
dict for {corner values} $register_figures {
    lassign $values mean earliest latest
    puts [format "%-8s mean %6.1f earliest %6.1f latest %6.1f skew %5.1f" $corner $mean $earliest $latest [expr {$latest - $earliest}]]
}
dict for {corner pin} $slew_pins { puts "$corner worst clock-pin slew at $pin" }
foreach corner $flow_corners {
    lassign [dict get $figures $corner] latest skew port_spread
    foreach {label value limit} [list "latest sink" $latest $insertion_limit "skew over every sink" $skew $skew_limit \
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
