# Power grid

source flow/stages/setup.tcl
open_stage $results/floorplan/2_2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M6 and M7 carry signals too. An M6 pair every 3.456 um takes about 24% of the layer's tracks,
# and an M7 pair of 0.544 um straps every 4.8 um about 28%.
# The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.456 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 4.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because pdngen's default array puts them 34 nm apart and breaks V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grids
# The SRAM supplies are M4 bars across each macro. M5 straps over the macro tie them to the M6 straps above.
# The halo ends half a row short of the placement halo above and below each macro. At 2.16 um it
# ended on a VSS rail, where pdngen leaves out the via, and that rail was fed only from its ends.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
    -halo {2.16 2.025 2.16 2.025} -grid_over_boundary
# The drop peaks at the middle of each SRAM, where the solver puts its current. M5 pairs every
# 1.35 um over the macros, 0.216 um wide, take the estimate from 2.6% to 2.1% and leave the M5
# between macros as it was.
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check every supply pin and the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}

save_stage $results/floorplan/2_3_pdn.odb
