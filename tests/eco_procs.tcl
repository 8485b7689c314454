# Parsers of the repair stage on bad input

# Load two procs of the stage without running it
set text [read [open flow/stages/eco.tcl]]
foreach name {slew_violators unroute_pins} {
    set start [string first "proc $name " $text]
    set end [string first "\n\}\n" $text $start]
    eval [string range $text $start [expr {$end + 2}]]
}
set failures 0
proc expect {label condition} {
    global failures
    if {[catch {uplevel 1 [list expr $condition]} condition]} {
        append label " ($condition)"
        set condition 0
    }
    puts [format "  %-5s %s" [expr {$condition ? "ok" : "FAIL"}] $label]
    if {!$condition} { incr failures }
}

# Feed the slew parser a good line and one without its figures
proc report_check_types {args} { puts "place6391/A   0.3200   0.3300   -0.0100 (VIOLATED)" }
expect "slew line read" {[slew_violators] eq "place6391/A"}
proc report_check_types {args} { puts "place6391/A   0.3300 (VIOLATED)" }
expect "slew line without figures stops the stage" {[catch slew_violators message] && [string match "cannot read*" $message]}

# Feed the DRT-1231 handler a pin of the routed block and one of no cell
read_db $::env(ECO_DB)
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} break
}
set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
expect "DRT-1231 pin $pin unroutes its cell's nets" {[unroute_pins "\[ERROR DRT-1231\] Pin $pin does not have access point."] > 0}
expect "DRT-1231 pin of no cell stops the stage" {[catch {unroute_pins {[ERROR DRT-1231] Pin nosuchcell/A does not have access point.}} message]}

if {$failures} {
    puts "eco_procs: $failures failed"
    exit 1
}
puts "eco_procs: all passed"
