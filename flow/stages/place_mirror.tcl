# Cell mirroring after placement repair
#
# optimize_mirroring flips cells where that shortens their nets. Run at the end of the repair after
# the clock tree, in the same session as the repairs, it mirrored 15,359 cells in run D3 and tests
# A1 and A2 and 15,358 in run G2 and test A3, all at 8 threads from a byte-equal input, while the
# legalized database that it starts from came out byte-equal in four more runs of the stage up to
# that point (test A4). Run in a session that only read that database, it mirrored 15,358 cells in
# each of 18 runs, at 1 and 8 threads, with other runs loading the machine and with the heap
# disturbed before it. So each repair stage writes its legalized database, and the mirroring has a
# session of its own.

source flow/stages/setup.tcl
open_stage $results/place/3_3_resize.odb

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_3_place
report_checks -path_delay max -group_path_count 20 -corner slow -format end > $reports/3_3_place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/3_3_place_worst.rpt
save_stage $results/place/3_3_place.odb
