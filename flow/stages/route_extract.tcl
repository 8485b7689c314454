# Extraction of the routed database

source flow/stages/setup.tcl
open_stage $results/route/5_2_route.odb 0

# Rename each net that shares its name with an instance
# The SPEF reader would take such a net's nodes for pins of the instance. The repair on the routed
# block renames them in the same way before it reads this extraction.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# Extract with the platform's rules
# Extraction drops the router's patches from the block, so this stage writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/5_2_route.spef.tmp
file rename -force $results/route/5_2_route.spef.tmp $results/route/5_2_route.spef
