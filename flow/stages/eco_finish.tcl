# Last steps of the repair on the routed block: save, extract and report
# Sourced at the end of eco.tcl, and by eco_revert.tcl.

save_stage $results/route/$stage.odb

# Extract the repaired block and time it
# Extraction drops the router's patches from the block, so the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/route/$stage.spef
}
report_stage $stage
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
