# Stage set-up

set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Libraries by corner
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
# The stages time the slow and fast corners. A report may add the typical one (FLOW_CORNERS).
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} { set flow_corners $::env(FLOW_CORNERS) }
define_corners {*}$flow_corners
foreach corner $flow_corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "expected one $group $vt $kit_corner library, found: $files"
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Open the previous stage
proc open_stage {input {constraints 1}} {
    global platform
    puts "reading $input"
    if {[file extension $input] eq ".v"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram7_64x256.lef
        read_verilog $input
        link_design txl
    } else {
        read_db $input
    }
    if {$constraints} {
        read_sdc $::env(FLOW_SDC)
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASRHQN* DHL* DLL* ICG*}
}

# Write the stage database
proc save_stage {output} {
    puts "writing $output"
    file mkdir [file dirname $output]
    write_db $output.tmp
    file rename -force $output.tmp $output
}

# Summarize timing, size and Vt mix
proc report_stage {name} {
    global reports
    set report [open $reports/$name.rpt w]
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} { incr flops }
    }
    set lines [list "stage $name"]
    lappend lines [format "cells %d  flops %d  cell area %.1f um2  SLVT %.1f%%" \
        $cells $flops $area [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}
