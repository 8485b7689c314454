# Fill and final database

source flow/stages/setup.tcl
open_stage $results/route/5_3_eco.odb 0
set block [ord::get_db_block]

# Every signal net with two pins or more must have wires
# The detailed router gives no marker for a net that it did not route, and the retries of the
# repair rounds on the routed block once gave thousands of unrouted nets no guides (tests V2b and
# V4). This check holds any final database to having routed every net.
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wires: [lrange $open_nets 0 9]"
}

# Rename each net that shares its name with an instance
# insert_buffer counts buffer and net names apart, so a buffer and a net can get the same name
# (split_wide10855 in run N7), and a Verilog reader then refuses the netlist.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
}
puts "nets renamed: $renamed"

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Count taps and fill
set taps 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} { incr taps }
    if {[string match FILLER* $master]} { incr fillers }
}
puts "taps $taps  fill cells $fillers"
if {!$taps} { error "no tap cells in the database" }

# Write the database before extraction
# extract_parasitics drops the router's patches from the block, so the database goes first.
save_stage $results/final/6_final.odb
write_def $results/final/6_final.def
write_verilog $results/final/6_final.v

# Extract and time at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/final/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

report_stage 6_final
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/6_final_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/6_final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
