# Scan flop swap

source flow/stages/setup.tcl
# Read the constraints only after the swap, because they name flops that the swap rebuilds
open_stage $results/synth/1_synth.v 0
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Refuse registers that have no scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFFHQx4|DFFL|DFFASRHQN|DHL|DLL)} $name]} {
        error "[$inst getName] is a $name, which has no scan flop"
    }
}

# Replace every DFFHQN by the SDFH of the same drive and Vt
# Each flop is rebuilt under its own name because swapMaster refuses a master with more pins.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to SDFH"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        error "[$inst getName] was not swapped"
    }
}

read_sdc $::env(FLOW_SDC)
report_stage 2_1_scan_swap
save_stage $results/floorplan/2_1_scan_swap.odb
