source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/9_route.odb
set ::clock_tree_built 1
read_flow_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc timing_line {label} {
    format "ECO: %s, slow corner setup %.1f ps (TNS %.1f), fast corner hold %.1f ps (TNS %.1f)" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

proc cell_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Extracted wires are read back from SPEF, which gives both corners the same wires as sign-off's
# one-corner sessions; annotated straight from extraction, this two-corner session timed hold 24 ps
# worse and setup 140 ps better than sign-off. The port budgets refer to the register nearest the mean
# clock arrival, so the constraints are read again on every extraction, as sign-off reads them.
proc extract_and_time {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/10_eco.spef
    read_spef $build/10_eco.spef
    read_flow_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    return $count
}

# Extraction drops the router's patches from the database, so it is written before each extraction.
proc save {} {
    global build
    write_db $build/10_eco.odb
    write_def $build/10_eco.def
}

# PATCH ROUNDS
# A round runs while the routed design has less than the setup floor at the slow corner, misses hold at
# the fast one or breaks a slew or load limit. Repair aims setup past the floor, not at zero: aimed at
# zero, it left the chain of buffers on one copy's shared write data (256 SRAM pins) at +18 ps, which
# a repair aimed at 65 ps rebuffered to +89 ps with hold unchanged. New and changed cells are placed
# among the old ones, and every net on a pin that changed or moved loses its wires, so that the router
# takes it up again from the incremental global routes. The rerouted wires move hold by up to 15 ps, so
# the patch aims past the flow's hold margin and a second round takes up what is left.
set setup_margin 5
set setup_floor 60
set hold_floor $hold_margin
set patch_hold_margin 10
set rounds 3
save
for {set round 1} {$round <= $rounds} {incr round} {
    extract_and_time
    set electrical [electrical_misses $reports/eco_electrical_$round.rpt]
    puts "[timing_line "round $round, routed"], $electrical slew and load misses"
    if {[worst_slack -max -corner slow] >= $setup_floor && [worst_slack -min -corner fast] >= $hold_floor && $electrical == 0} break
    if {$round == $rounds} {
        puts "ECO: misses left after [expr {$rounds - 1}] rounds"
        break
    }

    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    extract_and_time
    if {[worst_slack -max -corner slow] < $setup_floor} {
        repair_timing -setup -setup_margin [expr {$setup_floor + $setup_margin}]
    }
    repair_timing -hold -hold_margin $patch_hold_margin -max_buffer_percent $hold_buffer_limit
    repair_design
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: round $round, [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
        -output_drc $reports/eco_drc_$round.rpt \
        {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
    set file [open $reports/eco_drc_$round.rpt]
    puts "ECO: round $round, [regexp -all -line {^violation type:} [read $file]] router violations"
    close $file
    filler_placement $fill_masters
    global_connect
    check_placement
    save
}

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/eco_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/eco_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/eco_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area > $reports/eco_area.rpt
puts [timing_line "final"]
add_early_port_drivers
puts [timing_line "final, with the input drivers for hold too"]
