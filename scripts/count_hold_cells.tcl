# Hold cells by endpoint kind

proc fail {message} {
    puts "count_hold_cells: FAIL: $message"
    exit 2
}

foreach name {HOLD_DB PLATFORM_DIR FLOW_RESULTS FLOW_REPORTS NUM_CORES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(HOLD_DB)
if {![file isfile $database] || ![file readable $database]} { fail "cannot read $database" }

# Open the database
# Only the cell functions are needed, so one corner of Liberty is enough.
set ::env(FLOW_CORNERS) slow
if {[catch {
    source flow/stages/setup.tcl
    open_stage $database 0
} error]} { fail $error }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { fail "$database holds no block" }

# Find the registers
set registers {}
foreach inst [all_registers -cells] {
    set inst [sta::sta_to_db_inst $inst]
    if {![[$inst getMaster] isBlock]} { dict set registers [$inst getName] 1 }
}
if {![dict size $registers]} { fail "$database holds no register" }

# Pass cells with one input and one output
proc passes_through {master} {
    global pass_masters
    set name [$master getName]
    if {![dict exists $pass_masters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
                default { incr inputs; incr outputs }
            }
        }
        dict set pass_masters $name [expr {$inputs == 1 && $outputs == 1}]
    }
    return [dict get $pass_masters $name]
}
set pass_masters {}

# Collect the endpoint kinds behind a net
# Mode "gate" stops at multi-input logic and mode "cone" traces on through it. Each net is traced
# once per mode and its kinds are kept, because hold cells often share a fanout chain.
proc net_kinds {net mode} {
    global net_memo registers
    set key "$mode [$net getName]"
    if {[dict exists $net_memo $key]} { return [dict get $net_memo $key] }
    dict set net_memo $key {}
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { dict set kinds port 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            dict set kinds "sram [$inst getName]" 1
        } elseif {[dict exists $registers [$inst getName]]} {
            if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
                dict set kinds scan 1
            } else {
                dict set kinds "data $pin" 1
            }
        } elseif {$mode eq "cone" || [passes_through $master]} {
            foreach kind [inst_kinds $inst $mode] { dict set kinds $kind 1 }
        } else {
            dict set kinds logic 1
        }
    }
    set kinds [dict keys $kinds]
    dict set net_memo $key $kinds
    return $kinds
}
set net_memo {}

# Merge the kinds behind every output of a cell
proc inst_kinds {inst mode} {
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        foreach kind [net_kinds $net $mode] { dict set kinds $kind 1 }
    }
    return [dict keys $kinds]
}

# Trace each hold cell
set hold_insts [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]
puts "tracing [llength $hold_insts] hold cells in $database"
set masters {}
set counts {}
set several {gate 0 cone 0}
foreach inst $hold_insts {
    dict incr masters [[$inst getMaster] getName]
    foreach mode {gate cone} {
        set reached {}
        foreach kind [inst_kinds $inst $mode] {
            switch -glob -- $kind {
                scan { dict set reached "scan input" 1 }
                sram* {
                    dict set reached "SRAM input" 1
                    dict incr counts "$mode SRAM input\t[lindex $kind 1]"
                }
                data* {
                    dict set reached "other data input" 1
                    dict incr counts "$mode other data input\t[lindex $kind 1]"
                }
                default { dict set reached $kind 1 }
            }
        }
        if {![dict size $reached]} { dict set reached "no load" 1 }
        dict for {kind _} $reached { dict incr counts "$mode $kind" }
        if {[dict size $reached] > 1} { dict incr several $mode }
    }
}

# Print the tables
proc count {mode row} {
    global counts
    return [expr {[dict exists $counts "$mode $row"] ? [dict get $counts "$mode $row"] : 0}]
}
set lines [list "hold cells by endpoint kind in $database" [format "%-28s %6s %11s" kind cells "past logic"]]
foreach kind {"scan input" "SRAM input" "other data input" logic port "no load"} {
    set past [expr {$kind eq "logic" ? "-" : [count cone $kind]}]
    lappend lines [format "%-28s %6d %11s" $kind [count gate $kind] $past]
    set details [lsort -unique [lmap key [dict keys $counts] {
        expr {[regexp "^(gate|cone) $kind\t(.*)" $key -> _ detail] ? $detail : [continue]}
    }]]
    foreach detail $details {
        lappend lines [format "  %-26s %6d %11d" $detail [count gate "$kind\t$detail"] [count cone "$kind\t$detail"]]
    }
}
lappend lines [format "%-28s %6d %11d" "hold cells" [llength $hold_insts] [llength $hold_insts]]
lappend lines "note: a hold cell that reaches several kinds is counted under each ([dict get $several gate] cells,\
               [dict get $several cone] past logic)"
lappend lines "note: past logic traces on through multi-input logic to the first register, SRAM or port"
lappend lines "" [format "%-28s %6s" master cells]
foreach {master number} [lsort -integer -decreasing -stride 2 -index 1 $masters] {
    lappend lines [format "%-28s %6d" $master $number]
}
puts [join $lines \n]

# Write the report
if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
    file mkdir [file dirname $::env(HOLD_REPORT)]
    set report [open $::env(HOLD_REPORT) w]
    puts $report [join $lines \n]
    close $report
    puts "wrote $::env(HOLD_REPORT)"
}
