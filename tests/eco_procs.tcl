# Parsers of the repair stage on bad input

# Load two procs of the stage without running it
set text [read [open flow/stages/eco.tcl]]
foreach name {slew_violators route_block} {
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

# Give the routing check a router that stops, one that leaves markers and one that routes clean
set drc [file join [pwd] build eco_procs_drc.rpt]
file mkdir [file dirname $drc]
proc detailed_route {args} { error "DRT-1231" }
file delete $drc
expect "a router that stops is a failure" {[string match "the router stopped: DRT-1231*" [route_block $drc]]}
proc detailed_route {args} { set f [open [lindex $args [expr {[lsearch $args -output_drc] + 1}]] w]; puts $f "violation type: Short"; close $f }
expect "markers left are a failure" {[string match "the router left markers*" [route_block $drc]]}
proc detailed_route {args} { close [open [lindex $args [expr {[lsearch $args -output_drc] + 1}]] w] }
expect "an empty marker report passes" {[route_block $drc] eq ""}
file delete $drc

if {$failures} {
    puts "eco_procs: $failures failed"
    exit 1
}
puts "eco_procs: all passed"
