# Static IR estimate

set database $::env(IR_DATABASE)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(IR_OUT)
set net_name $::env(IR_NET)
file mkdir $out_dir

# Typical libraries
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "expected one $group $vt TT library, found: $files"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

puts "reading $database"
read_db $database
read_sdc constraints/txl_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect the supply pins of cells added since the grid
# The tree stage leaves its buffers unconnected, and the solver skips a cell with no supply.
global_connect

# Set the grid resistances from the kit
# The technology LEF gives no resistance, and the solver reads only the layer's own value. setRC
# gives ohms per um of a minimum-width wire, so that times the minimum width is ohms per square.
set stream [open $platform/setRC.tcl]
set rc_text [read $stream]
close $stream
set resistances 0
foreach {line kind name kohms} [regexp -all -inline -line \
        {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    if {$kind eq "layer"} {
        set ohms [expr {1000.0 * $kohms * [$layer getWidth] / [$block getDbUnitsPerMicron]}]
    } else {
        set ohms [expr {1000.0 * $kohms}]
    }
    $layer setResistance $ohms
    incr resistances
}
if {$resistances < 13} {
    error "setRC.tcl gave resistances for only $resistances layers"
}

# Refuse a database without a clock tree
# Before the tree is built each clock gate drives its whole branch, and its switching power lands
# on that one cell (11% drop under a single gate on run K's placement).
set clock_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
set clock_buffers [dict size $clock_cells]
if {$clock_buffers == 0} {
    error "$database has no clock tree buffers; estimate the database after the tree is built"
}
puts "clock tree cells $clock_buffers"

# Set the cell activity
# Propagate once from the inputs, so that each gated clock gets the rate that its enable gives
# it, then give every data pin one rate. The scan path never toggles in functional operation.
# Inputs at 0.3 and data pins at 0.07 gave run K the total power of its sign-off workload,
# 53.5 mW with the SRAMs. The global rate of set_power_activity also reached the scan pins and the
# clock pins, and it read 106 mW for the flops of one placement.
set input_activity 0.3
set data_activity 0.07
if {[info exists ::env(IR_ACTIVITY)]} {
    set data_activity $::env(IR_ACTIVITY)
}
set_power_activity -input -activity $input_activity -duty 0.5
report_power
set data_pins {}
set scan_pins {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name]} continue
    if {[string match fakeram* [get_property $inst ref_name]]} continue
    set scan [string match scan_en_buffer* $name]
    foreach pin [get_pins -of_objects $inst] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in {CLK GCLK}} continue
        if {$scan || $pin_name in {SE SI}} {
            lappend scan_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
}
set_power_activity -pins $scan_pins -activity 0 -duty 0
set_power_activity -pins $data_pins -activity $data_activity -duty 0.5
puts "activity: inputs $input_activity for the clock enables, $data_activity on [llength $data_pins] data pins, none on [llength $scan_pins] scan pins"
report_power

# Add the assumed SRAM power
set macro_mw 3.0
set macro_watts 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set liberty_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set watts [expr {$liberty_watts + $macro_mw / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_watts [expr {$macro_watts + $watts}]
    puts [format "macro %s %.3f mW" [$inst getName] [expr {1000 * $watts}]]
}
puts [format "macros %.3f mW with %.1f mW each added" [expr {1000 * $macro_watts}] $macro_mw]

# Find the feed points
# Each rail is fed at the nodes of a 50 um bump grid, each moved onto the nearest M7 strap of the
# rail and then along it to the nearest crossing with an M6 strap of the rail, where the two are
# joined by vias.
proc rail_straps {block net_name layer_name} {
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend straps [list [expr {[$box xMin] * $to_um}] [expr {[$box xMax] * $to_um}] \
                [expr {[$box yMin] * $to_um}] [expr {[$box yMax] * $to_um}]]
        }
    }
    if {$straps eq {}} {
        error "$net_name has no $layer_name strap"
    }
    return $straps
}

proc feed_points {block net_name} {
    set verticals [rail_straps $block $net_name M7]
    set horizontals [rail_straps $block $net_name M6]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set width [expr {[$die dx] * $to_um}]
    set height [expr {[$die dy] * $to_um}]
    set pitch 50.0
    set points {}
    for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
            set nearest {}
            set distance inf
            foreach strap $verticals {
                lassign $strap x0 x1 y0 y1
                set offset [expr {abs(($x0 + $x1) / 2 - $x)}]
                if {$offset < $distance} {
                    set distance $offset
                    set nearest $strap
                }
            }
            lassign $nearest x0 x1 y0 y1
            set point_x [expr {($x0 + $x1) / 2}]
            set point_y [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]
            set distance inf
            set node_y {}
            foreach strap $horizontals {
                lassign $strap h_x0 h_x1 h_y0 h_y1
                if {$h_x0 > $point_x || $h_x1 < $point_x} continue
                set offset [expr {abs(($h_y0 + $h_y1) / 2 - $point_y)}]
                if {$offset < $distance} {
                    set distance $offset
                    set node_y [expr {($h_y0 + $h_y1) / 2}]
                }
            }
            if {$node_y eq {}} {
                error "no $net_name M6 strap crosses the M7 strap at x $point_x"
            }
            lappend points [list $point_x $node_y [expr {$x1 - $x0}]]
        }
    }
    return $points
}

# Feed the rail at its points only
# The solver feeds a net over all of its block pins, and the M7 straps are those pins. The rail
# therefore loses its pins, which leaves the straps as plain wires, and gets one pin with a box at
# each feed point, as wide as the strap and 1 um long. Each session solves one rail. A box of
# 0.288 um on the VSS straps of run K fed nothing at two of the three rows of points.
set volts 0.7
set rail_volts [expr {$net_name eq "VDD" ? $volts : 0.0}]
set net [$block findNet $net_name]
set points [feed_points $block $net_name]
set ports [$net getBTerms]
foreach port $ports {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
if {$ports eq {}} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
} else {
    set port [lindex $ports 0]
}
set pin [odb::dbBPin_create $port]
set to_dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]
foreach point $points {
    lassign $point x y size
    set half [expr {$size / 2}]
    odb::dbBox_create $pin $layer [expr {round(($x - $half) * $to_dbu)}] [expr {round(($y - 0.5) * $to_dbu)}] \
        [expr {round(($x + $half) * $to_dbu)}] [expr {round(($y + 0.5) * $to_dbu)}]
}
$pin setPlacementStatus FIRM

# Solve the rail
puts "solving $net_name with [llength $points] feed points: [lmap point $points {format (%.2f,%.2f) {*}[lrange $point 0 1]}]"
# Give the solver both supplies
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set voltage_file $out_dir/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltage_file

# Find the worst pin
set stream [open $voltage_file]
gets $stream
set worst_drop -1.0
while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name terminal layer_name x y voltage
    set drop [expr {abs($voltage - $rail_volts)}]
    if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst [list $inst_name $x $y]
    }
}
close $stream
if {$worst_drop < 0} {
    error "$voltage_file has no pin voltage"
}

# Hold it to the budget
set budget_pct 2.3
if {[info exists ::env(IR_BUDGET_PCT)]} {
    set budget_pct $::env(IR_BUDGET_PCT)
}
set drop_pct [expr {100.0 * $worst_drop / $volts}]
lassign $worst inst_name x y
puts [format "estimate_ir: %s %.2f mV %.2f%% at (%.1f, %.1f) %s, budget %.2f%%" \
    $net_name [expr {1000 * $worst_drop}] $drop_pct $x $y $inst_name $budget_pct]
if {$drop_pct > $budget_pct} {
    puts "estimate_ir: FAIL: $net_name is over budget"
    exit 1
}
puts "estimate_ir: $net_name pass"
