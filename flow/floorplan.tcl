source flow/config.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# CELL AREA AFTER THE SCAN SWAP
# Each flop is counted as its scan twin, so that the outline holds the design as it will be placed.
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The core is the die, a 2:1 rectangle of whole rows and sites. The row count is 4 modulo 8, so
# that a macro flush with the north edge has its M4 pins on the M4 tracks in every orientation. Rows
# and sites are rounded up, so that the outline is never above the target utilization.
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set core_area [expr {($cell_area * (1 + $repair_allowance) + $macro_area) / $target_utilization}]
set rows [expr {sqrt($core_area * $aspect_ratio) / $row_height}]
set rows [expr {8 * int(ceil(($rows - 4) / 8.0)) + 4}]
set sites [expr {int(ceil($rows * $row_height / $aspect_ratio / $site_width - 1e-6))}]
if {[info exists frozen_rows]} {
    puts [format "FLOORPLAN: outline frozen at %d rows and %d sites; synthesis alone would give %d rows" \
        $frozen_rows $frozen_sites $rows]
    set rows $frozen_rows
    set sites $frozen_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "FLOORPLAN: cells %.1f um2 after scan swap, macros %.1f um2, core %.3f x %.3f um (%d rows)" \
    $cell_area $macro_area $core_width $core_height $rows]

initialize_floorplan -site $site \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# MACRO BAND
# Eight mirrored pairs along the north edge, west to east in slot order. The west macro of a pair is
# turned R180 and the east one flipped MX, so both pin edges face the shared channel and the clock and
# control pins, at the top of the unturned macro, face the logic below.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set m5_pitch [expr {[[[$db getTech] findLayer M5] getPitch] / double($dbu)}]
set macro_channel [expr {floor(($core_width / 8 - 2 * $macro_width) / $m5_pitch) * $m5_pitch}]
set macro_channel [expr {min($macro_channel, $macro_channel_max)}]
if {$macro_channel < $macro_channel_min} {
    error "FLOORPLAN: the core is $core_width um wide, too narrow for the macro band"
}
set pair_width [expr {2 * $macro_width + $macro_channel}]
set band_bottom [expr {$core_height - $macro_height}]
set band_width [expr {8 * $pair_width}]
puts [format "FLOORPLAN: macro band %.3f um wide, channels %.3f um" $band_width $macro_channel]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_path [string map {\\ {}} $name] -> copy index]} {
        error "FLOORPLAN: $name does not name its copy and macro"
    }
    set pair [expr {2 * $copy + $index / 2}]
    set x [expr {$pair * $pair_width}]
    if {$index % 2 == 0} {
        set orient R180
    } else {
        set x [expr {$x + $macro_width + $macro_channel}]
        set orient MX
    }
    place_macro -macro_name $name -location [list $x $band_bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [um $core_width] || [$box yMax] > [um $core_height]} {
        error "FLOORPLAN: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "FLOORPLAN: [$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# The channels and a short east end get hard blockages: their row pieces would be too short for taps,
# and they carry only the macros' M4 escapes and wires on M5 to M7.
for {set pair 0} {$pair < 8} {incr pair} {
    set x [expr {$pair * $pair_width + $macro_width}]
    odb::dbBlockage_create $block [um $x] [um $band_bottom] [um [expr {$x + $macro_channel}]] [um $core_height]
}
set end_gap [expr {$core_width - $band_width}]
if {$end_gap > 0 && $end_gap < $short_row} {
    odb::dbBlockage_create $block [um $band_width] [um $band_bottom] [um $core_width] [um $core_height]
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row

# PINS
# The main line is a drop-in for release 1.1 in the core tile, so every signal pin goes back to the
# layer, size and place that it has in the 1.1 layout. The table was written from that layout by
# scripts/frozen_pins.py. A port that the table lacks, or a table row that names no port, stops the run.
# A level without a table places its pins by the side rule below.
proc ports {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

if {[info exists frozen_pin_table]} {
    set pin_table [open $frozen_pin_table]
    set placed {}
    while {[gets $pin_table line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} { error "FLOORPLAN: $frozen_pin_table names $name, which is no port" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set placed $name 1
    }
    close $pin_table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { error "FLOORPLAN: port [$bterm getName] is not in $frozen_pin_table" }
    }
    puts "FLOORPLAN: [dict size $placed] pins placed as in release 1.1"
} else {
    # clk and rst_n at the middle of the south edge, the ready vector down the east edge in load-queue
    # order, and the rest by side, the dispatch fields of each slot over its own copy.
    set pitch_vertical [expr {[[[$db getTech] findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
    set middle [expr {$core_width / 2}]
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer $pin_layer_vertical \
        -location [list [expr {$middle + 4 * $pitch_vertical}] 0] -force_to_die_boundary

    set ready [lsort -dictionary [ports rdy_vec*]]
    set ready_top [expr {$band_bottom - $ready_margin}]
    set ready_step [expr {($ready_top - $ready_margin) / ([llength $ready] - 1)}]
    set row 0
    foreach name $ready {
        set y [expr {$ready_top - $row * $ready_step}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $core_width $y] -force_to_die_boundary
        incr row
    }
    puts [format "FLOORPLAN: %d ready pins on the east edge, %.3f um apart" [llength $ready] $ready_step]

    set slot_width [expr {2 * $pair_width}]
    for {set slot 0} {$slot < 4} {incr slot} {
        set fields {}
        foreach field {disp_ld_valid disp_ld_pc disp_ld_lq disp_ld_sq disp_st_valid disp_st_sq} {
            set width [expr {[llength [ports [list ${field}*]]] / 4}]
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend fields "$field\[[expr {$slot * $width + $bit}]\]"
            }
        }
        set left [expr {$slot * $slot_width + 1.0}]
        set right [expr {($slot + 1) * $slot_width - 1.0}]
        set_io_pin_constraint -pin_names $fields -region top:$left-$right
    }
    set_io_pin_constraint -pin_names [ports {csr_* disp_ready}] -region top:*
    set_io_pin_constraint -pin_names [ports {ldp_* stp_*}] -region left:2-[expr {$band_bottom - 2.0}]
    set_io_pin_constraint -pin_names [ports {squash_* ret_* scan_*}] -region bottom:*

    # A north port over an SRAM's column of pins meets the pins' line ends on M4 at the die edge, so the
    # columns are kept free.
    set excluded {}
    foreach inst $macros {
        set x_min 1e12
        set x_max -1e12
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
            set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
        }
        lappend excluded -exclude [format "top:%.3f-%.3f" [expr {$x_min - $pin_column_clearance}] [expr {$x_max + $pin_column_clearance}]]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excluded
    puts "FLOORPLAN: [llength [ports {clk rst_n *_*}]] pins placed by the side rule"
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
