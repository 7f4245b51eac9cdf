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
# that a macro flush with the north edge has its M4 pins on the M4 tracks in every orientation.
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set core_area [expr {($cell_area * (1 + $repair_allowance) + $macro_area) / $target_utilization}]
set rows [expr {int(round(sqrt($core_area * $aspect_ratio) / $row_height))}]
set rows [expr {$rows - ($rows % 8) + 4}]
set sites [expr {int(round($rows * $row_height / $aspect_ratio / $site_width))}]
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
# Release 2.0 is a drop-in for release 1.1 in the core tile, so every signal pin goes back to the layer,
# size and place that it has in the 1.1 layout. The table was written from that layout by
# scripts/frozen_pins.py. A port that the table lacks, or a table row that names no port, stops the run.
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

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
