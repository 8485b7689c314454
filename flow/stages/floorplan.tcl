# Floorplan

source flow/stages/setup.tcl
open_stage $results/floorplan/2_1_scan_swap.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Fixed outline
# The die is 1.6:1 and the core has 510 rows of 4,112 sites. The north margin is two rows less
# than the others, so the write-back pair sits on the 2.16 um grid at core y 90.72 and the
# staging band keeps its height.
set site 0.054
set row 0.27
set rows 510
set sites 4112
set margin 2.16
set north_margin 1.62
set core_width [expr {$sites * $site}]
set core_height [expr {$rows * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + $margin + $north_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows $sites \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
source $platform/openRoad/make_tracks.tcl

# Find a macro by its master and instance path
proc find_macro {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "(^|\[./\])${path}\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

# Snap a core offset down, up or to the nearest point of the site or row grid
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc snap_nearest {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Place a macro by its lower-left corner inside the core
proc put_macro {inst x y orientation} {
    global margin
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
        -orientation $orientation -exact
    set box [$inst getBBox]
    puts [format "%-28s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" $name $orientation \
        [expr {[$box xMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

# Line buffer macros
# Each pair stands back to back: beat 0 faces the agent band in the west and beat 1 the packer.
# The write-back pair sits at the north edge, the response pair at the south edge.
# A macro width is no whole number of sites, so the second origin is rounded up to the next site.
# Every macro origin lies on a multiple of 2.16 um, which is both whole rows and whole M4 tracks
# (0.048 um), so that the M4 pins lie on tracks. Off-track pins on the mirrored write-back macro
# left five pins without a path in detailed routing.
set line_width 33.25
set line_height 46.8
set macro_pitch_y 2.16
set line_x [snap [expr {$core_width * 62.0 / 225.0}] $site]
set line_top_y [snap [expr {$core_height - $line_height}] $macro_pitch_y]
put_macro [find_macro fakeram7_64x256 u_wb_beat0] $line_x $line_top_y R0
set line_second_x [snap_up [expr {$line_x + $line_width}] $site]
put_macro [find_macro fakeram7_64x256 u_wb_beat1] $line_second_x $line_top_y MY
put_macro [find_macro fakeram7_64x256 u_rsp_beat0] $line_x 0 R0
put_macro [find_macro fakeram7_64x256 u_rsp_beat1] $line_second_x 0 MY

# Retry buffer macros
# The low half faces the CRC stage and the high half the egress band at the east edge.
set retry_width 16.72
set retry_height 84.0
set retry_x [snap [expr {$core_width * 172.0 / 225.0}] $site]
set retry_y [snap_nearest [expr {($core_height - $retry_height) / 2}] $macro_pitch_y]
put_macro [find_macro fakeram_256x128 u_retry_lo] $retry_x $retry_y R0
put_macro [find_macro fakeram_256x128 u_retry_hi] [snap_up [expr {$retry_x + $retry_width}] $site] $retry_y MY

# Check that the macros sit inside the core and apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# Cut rows around the macros and add taps
# The halo keeps cells off the macro edges, where the SRAM pins on M4 need access.
set halo 2.16
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Keep the SRAM pin faces clear during global placement
# Hold buffers for the SRAM inputs are legalized into these strips after the clock tree.
set pin_strip 3.0
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set x_min [expr {[$box xMin] / 1e3}]
    set x_max [expr {[$box xMax] / 1e3}]
    if {$orientation eq "R0"} {
        set region [list [expr {$x_min - $halo - $pin_strip}] [expr {[$box yMin] / 1e3}] [expr {$x_min - $halo}] [expr {[$box yMax] / 1e3}]]
    } else {
        set region [list [expr {$x_max + $halo}] [expr {[$box yMin] / 1e3}] [expr {$x_max + $halo + $pin_strip}] [expr {[$box yMax] / 1e3}]]
    }
    create_blockage -region $region -soft
}

# Keep the mouths of the staging band open
# About 1,450 wires enter the band between the line pairs at both ends, so the placer keeps the first cells back there.
set band_bottom [expr {$margin + $line_height + $halo}]
set band_top [expr {$margin + $line_top_y - $halo}]
set mouth 4.0
foreach x [list [expr {$margin + $line_x}] [expr {$margin + $line_second_x + $line_width - $mouth}]] {
    create_blockage -region [list $x $band_bottom [expr {$x + $mouth}] $band_top] -soft
}

# Pins
# The clock and core reset enter at the northwest corner, where the clock spine ends.
set north_layer M5
set side_layer M4
place_pin -pin_name clk -layer $north_layer -location [list [expr {$margin + 1.5}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $north_layer -location [list [expr {$margin + 3.0}] $die_height] -force_to_die_boundary
set line_east [expr {$margin + $line_second_x + $line_width}]
set retry_east [expr {$margin + $retry_x + 2 * $retry_width + $site}]
proc port_names {args} {
    return [lmap port [get_ports $args] {get_full_name $port}]
}
set_io_pin_constraint -pin_names [port_names agt_*] -region left:*
set_io_pin_constraint -pin_names [port_names phy_* rxs_*] -region right:*
set_io_pin_constraint -pin_names [port_names pclk presetn apb_*] \
    -region bottom:[format %.3f [expr {$line_east + 4.0}]]-[format %.3f $retry_east]
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region bottom:[format %.3f [expr {$retry_east + 1.0}]]-[format %.3f [expr {$die_width - 2.0}]]
place_pins -hor_layers $side_layer -ver_layers $north_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

report_stage 2_2_floorplan
save_stage $results/floorplan/2_2_floorplan.odb
