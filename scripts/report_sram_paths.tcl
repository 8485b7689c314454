# SRAM path report

proc fail {message} {
    puts "report_sram_paths: FAIL: $message"
    exit 2
}

foreach name {SRAM_DB PLATFORM_DIR FLOW_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(SRAM_DB)
if {![file isfile $database]} { fail "cannot read $database" }
set ::env(FLOW_CORNERS) {slow typical fast}
if {[catch {
    source flow/stages/setup.tcl
    open_stage $database 0
} error]} { fail $error }

# Read parasitics
# SRAM_SPEF names the global-route estimate; otherwise the extraction beside the database is read.
set spef [file rootname $database].spef
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} { set spef $::env(SRAM_SPEF) }
if {![file isfile $spef]} { fail "cannot read $spef" }
foreach corner $flow_corners { read_spef -corner $corner $spef }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(FLOW_SDC) } error]} { fail $error }

# Find the SRAMs
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {![llength $srams]} { fail "the database holds no SRAM" }
set srams [lsort $srams]
set latencies [dict get [::clock_arrival::latencies {}] clk]
proc arrival {pin corner} {
    global latencies
    return [expr {[dict get $latencies [get_pins $pin] $corner] * 1e12}]
}

# Read one hold path at FF
# The launch clock, the clock-to-output of the launching register, the delay of the hold cells on
# the path and the slack are taken from the report. A line that does not parse stops the script.
proc hold_path {pin} {
    sta::redirect_string_begin
    report_checks -path_delay min -corner fast -to $pin -digits 2
    set text [sta::redirect_string_end]
    if {[string match "*No paths found.*" $text]} { return {} }
    set launch ""
    set start ""
    set clock_to_output ""
    set padding 0.0
    set hold_cells 0
    set slack ""
    set section launch
    set capture ""
    set pessimism 0.0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {$section eq "launch" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> delay time]} {
            set launch $delay
            continue
        }
        if {[regexp {data arrival time} $line]} { set section capture; continue }
        if {$section eq "capture" && [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> capture]} continue
        if {$section eq "capture" && [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> pessimism]} continue
        if {[regexp {^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} continue
        if {$section ne "launch"} continue
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+)/(\S+) \((\S+)\)} $line -> delay cell port master]} {
            if {$clock_to_output eq "" && $port ni {CLK clk}} { set clock_to_output $delay }
            if {[string match hold* $cell] && $port eq "Y"} {
                set padding [expr {$padding + $delay}]
                incr hold_cells
            }
        }
    }
    if {$slack eq "" || $launch eq "" || $capture eq ""} { fail "cannot read the hold path to $pin: [string range $text 0 400]" }
    return [list $start $launch $clock_to_output $padding $hold_cells $slack $capture $pessimism]
}

# Report each SRAM
set summary {}
foreach sram $srams {
    puts "== $sram clock at SS [format %.1f [arrival $sram/clk slow]] ps, TT [format %.1f [arrival $sram/clk typical]] ps, FF [format %.1f [arrival $sram/clk fast]] ps"
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $sram/clk]
    if {![llength $inputs]} { fail "$sram has no input pin" }

    # Setup into and out of the macro at SS
    set setup_in {}
    foreach path_end [find_timing_paths -to [get_pins $inputs] -path_delay max -corner slow \
                          -group_path_count 100000 -endpoint_path_count 1] {
        dict set setup_in [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
    }
    foreach pin $inputs {
        if {![dict exists $setup_in $pin]} { dict set setup_in $pin 1e6 }
    }
    set setup_out [expr {1e12 * [lindex [lmap path_end [find_timing_paths -from [get_pins $sram/clk] -path_delay max -corner slow \
                                                         -group_path_count 1 -endpoint_path_count 1] {$path_end slack}] 0]}]

    # Hold at FF on every input
    set writers {}
    set rows {}
    set unconstrained 0
    foreach pin $inputs {
        set path [hold_path $pin]
        if {![llength $path]} {
            incr unconstrained
            continue
        }
        lassign $path start launch clock_to_output padding hold_cells slack capture pessimism
        set kind [expr {[regexp {/(wd_in|w_mask_in)} $pin] ? "data" : ([regexp {/addr_in} $pin] ? "address" : "control")}]
        dict lappend rows $kind [list $pin $start $launch $clock_to_output $padding $hold_cells $slack $capture $pessimism]
        regsub {\[\d+\]} $start {[*]} group
        dict lappend writers [list $kind $group] $launch
    }
    puts [format "  %-8s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s" kind pins "setup" "hold" "unpadded" "padding" "cells" "launch" \
              "clk-Q" "capture" "CRPR"]
    dict for {kind list} $rows {
        set setups [lmap row $list {dict get $setup_in [lindex $row 0]}]
        set slacks [lmap row $list {lindex $row 6}]
        set unpadded [lmap row $list {expr {[lindex $row 6] - [lindex $row 4]}}]
        set paddings [lmap row $list {lindex $row 4}]
        set cells [tcl::mathop::+ {*}[lmap row $list {lindex $row 5}]]
        set launches [lmap row $list {lindex $row 2}]
        set clock_to_outputs [lmap row $list {lindex $row 3}]
        set clock_to_outputs [lsearch -all -inline -not -exact $clock_to_outputs ""]
        set captures [lmap row $list {lindex $row 7}]
        set pessimisms [lmap row $list {lindex $row 8}]
        puts [format "  %-8s %5d %8.1f %8.1f %8.1f %8.1f %8d %8.1f %8s %8.1f %8.1f" $kind [llength $list] [tcl::mathfunc::min {*}$setups] \
                  [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$unpadded] \
                  [expr {[tcl::mathop::+ {*}$paddings] / [llength $list]}] $cells \
                  [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}] \
                  [expr {[llength $clock_to_outputs] ? [format %.1f [tcl::mathfunc::min {*}$clock_to_outputs]] : "-"}] \
                  [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}] [expr {[tcl::mathop::+ {*}$pessimisms] / [llength $pessimisms]}]]
        lappend all_unpadded {*}$unpadded
        dict set summary $sram $kind [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$unpadded] $cells]
    }
    puts "  $unconstrained inputs without a timing path (tied or unused)"
    puts [format "  setup from the macro's outputs at SS %.1f ps" $setup_out]
    puts "  writers (launch clock at FF, ps)"
    dict for {key launches} $writers {
        lassign $key kind group
        puts [format "    %-8s %-60s %4d pins %6.1f .. %6.1f" $kind $group [llength $launches] \
                  [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]]
    }
}
puts "report_sram_paths: [llength $srams] SRAMs reported"
