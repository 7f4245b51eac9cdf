source flow/config.tcl
set build $::env(BUILD_DIR)
set layout [expr {[info exists ::env(PREDICT_DEF)] ? $::env(PREDICT_DEF) : "$build/final.def"}]

foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/mdp_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Linear interpolation between the sorted values around the fraction.
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set weight [expr {$position - $low}]
    expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

proc spread {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    format "x %6.1f (%6.1f..%6.1f)  y %5.1f (%5.1f..%5.1f)" \
        [quantile $xs 0.5] [quantile $xs 0.25] [quantile $xs 0.75] \
        [quantile $ys 0.5] [quantile $ys 0.25] [quantile $ys 0.75]
}

proc median_x {points} {
    quantile [lmap point $points { lindex $point 0 }] 0.5
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An SRAM pin sits on the macro's edge, so a pin is located by its own shapes, not its instance.
proc pin_location {pin} {
    if {[string match *_p_Port $pin]} {
        set object NULL
    } else {
        set object [sta::sta_to_db_pin $pin]
    }
    if {$object ne "NULL"} {
        lassign [$object getAvgXY] found x y
        if {$found} { return [list [um $x] [um $y]] }
        return [inst_centre [$object getInst]]
    }
    set bterm [$::block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { error "PREDICT: no location for [get_full_name $pin]" }
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACROS AND PINS
set copies 4
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^g_copy\[(\d)\]\.u_table} [string map {\\ {}} [$inst getName]] -> copy]} {
        error "PREDICT: macro [$inst getName] outside the table copies"
    }
    set box [$inst getBBox]
    lappend macro_boxes($copy) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
}
for {set copy 0} {$copy < $copies} {incr copy} {
    if {![info exists macro_boxes($copy)] || [llength $macro_boxes($copy)] != 4} {
        error "PREDICT: copy $copy does not hold four macros"
    }
    set macro_west($copy) [tcl::mathfunc::min {*}[lmap box $macro_boxes($copy) { lindex $box 0 }]]
    set macro_east($copy) [tcl::mathfunc::max {*}[lmap box $macro_boxes($copy) { lindex $box 1 }]]
    set macro_south($copy) [tcl::mathfunc::min {*}[lmap box $macro_boxes($copy) { lindex $box 2 }]]
}

# Every dispatch port of a slot, found by its bit range in the bus.
set lq_pos [expr {[llength [get_ports {disp_ld_lq[*]}]] / $copies}]
for {set copy 0} {$copy < $copies} {incr copy} {
    set ports [get_ports "disp_ld_valid\[$copy\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend ports [get_ports "disp_ld_pc\[[expr {$copy * 32 + $bit}]\]"]
    }
    for {set bit 0} {$bit < $lq_pos} {incr bit} {
        lappend ports [get_ports "disp_ld_lq\[[expr {$copy * $lq_pos + $bit}]\]"]
    }
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend ports [get_ports "disp_ld_sq\[[expr {$copy * 7 + $bit}]\]"]
    }
    set dispatch_ports($copy) $ports
}

puts "PREDICT: layout $layout"
puts [format "PREDICT: die %.2f x %.2f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
for {set copy 0} {$copy < $copies} {incr copy} {
    set pins [lmap port $dispatch_ports($copy) { pin_location $port }]
    set pin_xs [lmap pin $pins { lindex $pin 0 }]
    puts [format "PREDICT: copy %d macros x %6.1f..%6.1f, south edge y %5.1f; dispatch pins x %6.1f..%6.1f" \
        $copy $macro_west($copy) $macro_east($copy) $macro_south($copy) \
        [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]
}

# REGISTER GROUPS
# A group is named by the RTL register names that it holds, the stages of the predict pipeline first
# and each copy's table write registers last.
set groups {
    capture_pc      {^u_predict\.capture_pc\[}
    capture_queue   {^u_predict\.capture_(valid|lq|sq)}
    select_address  {^u_predict\.select_(macro|half)}
    select_mode     {^u_predict\.select_(use|force)}
    select_queue    {^u_predict\.select_(valid|lq|sq)}
    rotate_vector   {^u_predict\.rotate_vector\[}
    rotate_queue    {^u_predict\.rotate_(valid|lq|sq|force)}
    write_columns   {^u_predict\.write_columns\[}
    write_queue     {^u_predict\.write_(valid|index|sq)}
    table_write     {^u_table\.write_}
}

foreach cell [get_cells *] {
    if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isPlaced]} {
        error "PREDICT: register $name is not placed"
    }
    set location [inst_centre $inst]
    if {[regexp {^g_copy\[(\d)\]\.(.*)$} $name -> copy local]} {
        set matched 0
        foreach {group pattern} $groups {
            if {[regexp $pattern $local]} {
                lappend members($copy,$group) $cell
                lappend places($copy,$group) $location
                if {$group ne "table_write"} { lappend pipeline_places($copy) $location }
                set matched 1
                break
            }
        }
        if {!$matched} { error "PREDICT: register $name fits no group" }
        continue
    }
    if {[regexp {^u_matrix\.g_row\[(\d+)\]\.row\[} $name -> row]} {
        lappend row_places($row) $location
    }
    if {[regexp {^u_matrix\.g_row\[(\d+)\]\.ready} $name -> row]} {
        set ready_place($row) $location
    }
    regexp {^(u_[a-z_]+)} $name -> unit
    if {[info exists unit]} {
        lappend unit_places($unit) $location
        unset unit
    }
}
set rows [llength [array names row_places]]
if {$rows == 0} { error "PREDICT: no matrix row registers" }
if {[llength [array names ready_place]] != $rows} { error "PREDICT: not every matrix row has its ready register" }

puts "\nPREDICT: units, median and quartiles of their registers in um"
foreach unit [lsort [array names unit_places]] {
    puts [format "PREDICT:   %-16s %5d  %s" $unit [llength $unit_places($unit)] [spread $unit_places($unit)]]
}
foreach row [lsort -integer [list {*}[lmap step {0 1 2 3 4 5 6 7} { expr {$step * $rows / 8} }] [expr {$rows - 1}]]] {
    puts [format "PREDICT:   matrix row %-5d %5d  %s  ready (%.1f, %.1f)" $row [llength $row_places($row)] \
        [spread $row_places($row)] {*}$ready_place($row)]
}
set distances {}
for {set row 0} {$row < $rows} {incr row} {
    set pin [pin_location [get_ports "rdy_vec\[$row\]"]]
    lappend distances [expr {abs([lindex $pin 0] - [lindex $ready_place($row) 0]) + abs([lindex $pin 1] - [lindex $ready_place($row) 1])}]
}
puts [format "PREDICT:   ready registers to their rdy_vec pins: median %.1f um, quartiles %.1f..%.1f um, largest %.1f um" \
    [quantile $distances 0.5] [quantile $distances 0.25] [quantile $distances 0.75] [tcl::mathfunc::max {*}$distances]]

puts "\nPREDICT: register groups, median and quartiles in um, and the median's distance east of the copy's macro centre"
foreach {group pattern} $groups {
    for {set copy 0} {$copy < $copies} {incr copy} {
        if {![info exists members($copy,$group)]} {
            error "PREDICT: copy $copy has no $group registers"
        }
        set centre [expr {($macro_west($copy) + $macro_east($copy)) / 2}]
        set inside 0
        foreach place $places($copy,$group) {
            set x [lindex $place 0]
            if {$x >= $macro_west($copy) && $x <= $macro_east($copy)} { incr inside }
        }
        puts [format "PREDICT:   copy %d %-15s %3d  %s  %+6.1f  %3d%% under the copy" \
            $copy $group [llength $members($copy,$group)] [spread $places($copy,$group)] \
            [expr {[median_x $places($copy,$group)] - $centre}] \
            [expr {round(100.0 * $inside / [llength $members($copy,$group)])}]]
    }
}

for {set copy 0} {$copy < $copies} {incr copy} {
    set centre [expr {($macro_west($copy) + $macro_east($copy)) / 2}]
    puts [format "PREDICT:   copy %d %-15s %3d  %s  %+6.1f" $copy pipeline [llength $pipeline_places($copy)] \
        [spread $pipeline_places($copy)] [expr {[median_x $pipeline_places($copy)] - $centre}]]
}

# PATHS
# A path's reach is the distance between its first and last pins. Its wire sums the distance from
# each driver to the pin that the path takes on its net, and the longest of these hops is named. The
# routed length sums the whole routed nets that the path crosses, branches included.
proc routed_length {net} {
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -detailed_route
    set text [utl::redirectStringEnd]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
        error "PREDICT: no routed length for net [$net getName]: $text"
    }
    return $length
}

proc path_summary {path} {
    set points [get_property $path points]
    set first [pin_location [get_property [lindex $points 0] pin]]
    set last [pin_location [get_property [lindex $points end] pin]]
    set wire 0.0
    set routed 0.0
    set cells 0
    set longest 0.0
    set longest_at {0 0 0 0}
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set location [pin_location $pin]
        set object [sta::sta_to_db_pin $pin]
        set direction [get_property $pin direction]
        # A port's direction is seen from outside, so an output port is a load.
        set load [expr {$object eq "NULL" ? $direction eq "output" : $direction eq "input"}]
        if {[llength $previous] && $load} {
            set hop [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
            set wire [expr {$wire + $hop}]
            if {$hop > $longest} {
                set longest $hop
                set longest_at [list {*}$previous {*}$location]
            }
            if {$object ne "NULL" && [$object getNet] ne "NULL"} {
                set routed [expr {$routed + [routed_length [$object getNet]]}]
            }
        }
        if {!$load && $object ne "NULL"} { incr cells }
        set previous $location
    }
    set reach [expr {abs([lindex $last 0] - [lindex $first 0]) + abs([lindex $last 1] - [lindex $first 1])}]
    format "%+7.1f ps  reach %5.1f  wire %5.1f  routed %6.1f um  %2d cells  longest %5.1f um (%.0f, %.0f)-(%.0f, %.0f)  %s (%.0f, %.0f) to %s (%.0f, %.0f)" \
        [get_property $path slack] $reach $wire $routed $cells $longest {*}$longest_at \
        [get_full_name [get_property $path startpoint]] {*}$first \
        [get_full_name [get_property $path endpoint]] {*}$last
}

proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "PREDICT: no timed path for $args" }
    path_summary [lindex $paths 0]
}

proc register_pins {cells pin} {
    set found {}
    foreach cell $cells {
        lappend found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    }
    return $found
}

puts "\nPREDICT: worst setup path into and out of each group at SS"
foreach {group pattern} $groups {
    for {set copy 0} {$copy < $copies} {incr copy} {
        set cells $members($copy,$group)
        puts "PREDICT:   copy $copy $group in   [worst_path -to [register_pins $cells D]]"
        puts "PREDICT:   copy $copy $group out  [worst_path -from [register_pins $cells CLK]]"
    }
}

# The rotated row reaches every matrix row, so its stretch is read at both ends of the matrix.
puts "\nPREDICT: rotated rows to the first and last matrix row"
set last_row [expr {$rows - 1}]
foreach row [list 0 $last_row] {
    set targets [register_pins [get_cells "u_matrix.g_row\[$row\].row\[*"] D]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set sources [register_pins $members($copy,write_columns) CLK]
        puts "PREDICT:   copy $copy row $row  [worst_path -from $sources -to $targets]"
    }
}

puts "\nPREDICT: SRAM read to the rotate registers"
for {set copy 0} {$copy < $copies} {incr copy} {
    set clocks [get_pins "g_copy\[$copy\].u_table.g_macro*.u_sram.u_ram/rclk"]
    puts "PREDICT:   copy $copy  [worst_path -from $clocks -to [register_pins $members($copy,rotate_vector) D]]"
}

# CONES
# Where the register stages and ports at the far end of each group's logic sit: the startpoints of
# its inputs and the endpoints of its outputs, by unit.
proc owner {name} {
    if {[regexp {^g_copy\[(\d)\]\.(u_[a-z]+)} $name -> copy unit]} { return "copy$copy.$unit" }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    if {[regexp {^([a-z_]+)\[?} $name -> port]} { return $port }
    return other
}

proc cone {pins} {
    array set where {}
    foreach pin $pins {
        set name [get_full_name $pin]
        # The cone is traced through the netlist, not the mode, so the scan links are dropped here.
        if {[regexp {/(SI|SE)$} $name]} continue
        lappend where([owner $name]) [pin_location $pin]
    }
    set lines {}
    foreach unit [lsort [array names where]] {
        lappend lines [list [llength $where($unit)] $unit [spread $where($unit)]]
    }
    return [lrange [lsort -integer -decreasing -index 0 $lines] 0 3]
}

puts "\nPREDICT: startpoints and endpoints of each group's logic, four largest owners, in um"
foreach {group pattern} $groups {
    for {set copy 0} {$copy < $copies} {incr copy} {
        set cells $members($copy,$group)
        foreach entry [cone [get_fanin -to [register_pins $cells D] -startpoints_only -flat]] {
            puts [format "PREDICT:   copy %d %-15s from %-22s %5d  %s" $copy $group [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
        }
        set outputs {}
        foreach cell $cells {
            lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
        foreach entry [cone [get_fanout -from $outputs -endpoints_only -flat]] {
            puts [format "PREDICT:   copy %d %-15s to   %-22s %5d  %s" $copy $group [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
        }
    }
}
