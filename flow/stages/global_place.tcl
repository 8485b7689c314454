# Global placement

source flow/stages/setup.tcl
open_stage $results/floorplan/2_3_pdn.odb

# Drop synthesis buffers
# The timing-driven placer rebuilds buffering from the placed netlist, and the resizer does better without them.
remove_buffers

# Tie cells near their loads
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}

# Place
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_stage 3_1_global_place
save_stage $results/place/3_1_global_place.odb
