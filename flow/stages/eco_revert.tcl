# The repair on the routed block without the changes that need routing
# eco.tcl runs this in a session of its own when neither of its routings gets through. It reads the
# database that eco.tcl saved after its Vt swaps, which keep every wire of the routed block, and
# finishes the stage from it. The misses that the dropped changes were to mend stay in
# reports/5_3_eco.rpt and 5_3_eco_electrical.rpt, and sign-off judges them.

source flow/stages/setup.tcl
set stage 5_3_eco
open_stage $results/route/${stage}_swapped.odb 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/stages/eco_finish.tcl
