# Timing repair and detailed placement

source flow/stages/setup.tcl
open_stage $results/place/3_2_scan_stitch.odb
estimate_parasitics -placement

# Buffer the ports
# buffer_ports skips inputs under case analysis, so the scan controls get their buffers by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_buffer
    }
}

# Put each payload register beside its slot mux
# The placer sets the payload registers among the CRC trees that they feed, about 36 um east of
# the mux gates that drive them, and the slot-mux paths into them are the slowest of the block.
# Paths out of the payload registers have over 300 ps of slack, so the wire moves to that side.
set moved 0
foreach cell [get_cells {u_packer.payload[*]*}] {
    set inst [sta::sta_to_db_inst $cell]
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    $inst setLocation {*}[$driver getLocation]
    incr moved
}
puts "payload registers moved beside their mux: $moved"
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
check_placement -verbose

# The cells are mirrored in a stage of its own (place_mirror.tcl)
save_stage $results/place/3_3_resize.odb
