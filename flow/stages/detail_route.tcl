# Detailed routing

source flow/stages/setup.tcl
open_stage $results/route/5_1_global_route.odb 0

# Route on M2 to M7
# The router stops after 20 passes rather than its default 64, so a run that does not converge
# ends within the hour and leaves its markers in the report.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1

save_stage $results/route/5_2_route.odb
