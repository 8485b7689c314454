# Cell mirroring after the repair that follows the clock tree
#
# A session of its own that only reads the repaired database, for the reason given in
# place_mirror.tcl.

source flow/stages/setup.tcl
open_stage $results/cts/4_2_repair.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 4_2_cts_repair
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/4_2_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/4_2_worst_hold.rpt
save_stage $results/cts/4_2_cts_repair.odb
