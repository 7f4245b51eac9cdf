source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/7_hold.odb
set ::clock_tree_built 1
read_flow_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr {int(0.08 * $dbu)}]

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grown {box by} {
    list [expr {[$box xMin] - $by}] [expr {[$box yMin] - $by}] [expr {[$box xMax] + $by}] [expr {[$box yMax] + $by}]
}

# PINS CLEAR OF THE GRID
# A port placed on the supply via stack of an M7 strap at the die edge shorts to it (ret_flush_sq[1]
# and [3] on the first route). Such a pin moves along its edge, a track pitch at a time, until it is clear.
set supply_boxes {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $m5} {
                lappend supply_boxes [grown $sbox 0]
            }
        }
    }
}
proc clear_of {box supply_boxes} {
    foreach supply $supply_boxes {
        if {[overlaps $box $supply]} {
            return 0
        }
    }
    return 1
}

# Other ports count as obstacles too, so that a moved pin never lands on a neighbour.
set port_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m5} {
                lappend port_boxes [list [$bterm getName] [grown $box 0]]
            }
        }
    }
}
proc clear_of_ports {box name port_boxes} {
    foreach entry $port_boxes {
        if {[lindex $entry 0] ne $name && [overlaps $box [lindex $entry 1]]} {
            return 0
        }
    }
    return 1
}

set pitch [$m5 getPitch]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m5} continue
            set near [grown $box $margin]
            if {[clear_of $near $supply_boxes]} continue
            foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                set shift [expr {$step * $pitch}]
                set moved [list [expr {[lindex $near 0] + $shift}] [lindex $near 1] [expr {[lindex $near 2] + $shift}] [lindex $near 3]]
                if {[clear_of $moved $supply_boxes] && [clear_of_ports $moved [$bterm getName] $port_boxes]} break
            }
            set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $shift) / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -force_to_die_boundary
            set index [lsearch -index 0 $port_boxes [$bterm getName]]
            set port_boxes [lreplace $port_boxes $index $index [list [$bterm getName] [list \
                [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]]]
            puts "GROUTE: port [$bterm getName] moved [expr {double($shift) / $dbu}] um clear of the supply grid"
        }
    }
}

# SRAM PIN EDGES
# The router dropped vias from M5 straight onto the SRAMs' M4 pins, whose line-end patches then reached
# the macros' own M4 supply bars 48 nm inside the edge (449 shorts and spacing faults on the first
# route). An M5 blockage over each column of pins makes the wires come in on M4 from the channel. It
# leaves out the ports on the north edge.
set ports {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m5} {
                lappend ports [grown $box $margin]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x_min 1e12; set x_max -1e12; set y_min 1e12; set y_max -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set pieces [list [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]]
    foreach port $ports {
        set kept {}
        foreach piece $pieces {
            if {![overlaps $piece $port]} {
                lappend kept $piece
                continue
            }
            lassign $piece x0 y0 x1 y1
            lassign $port px0 py0 px1 py1
            if {$y0 < $py0} { lappend kept [list $x0 $y0 $x1 $py0] }
            if {$x0 < $px0} { lappend kept [list $x0 $py0 $px0 $y1] }
            if {$px1 < $x1} { lappend kept [list $px1 $py0 $x1 $y1] }
        }
        set pieces $kept
    }
    foreach piece $pieces {
        odb::dbObstruction_create $block $m5 {*}$piece
    }
}

# CAPACITY
# Each layer keeps a share of its tracks for the detailed router's pin access and patches, most on M2
# and M3, where the cells' pins and the rails' vias crowd.
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "GROUTE: first estimate, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/groute_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/groute_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/groute_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_design_area > $reports/groute_area.rpt
puts [format "GROUTE: slow corner setup %.1f ps (TNS %.1f), fast corner hold %.1f ps (TNS %.1f)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

write_guides $build/8_groute.guide
write_db $build/8_groute.odb
write_def $build/8_groute.def
