source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/8_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Every row gap gets a decap or filler cell before the wires go in, so that no cell added later can
# break spacing to them.
filler_placement $fill_masters
global_connect
check_placement

# DETAILED ROUTE
# M1 holds the cells' pins and rails, so routing runs from M2 to M7, with vias down onto M1 pins.
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $reports/route_drc.rpt \
    {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]

set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ROUTE: $violations router violations"

write_db $build/9_route.odb
write_def $build/9_route.def

# TIMING ON EXTRACTED WIRES
# Extraction refuses a layout with shorts. The stage still hands on its database, so that the patch
# stage can take up the faults, and says that no timing was read.
# Extracted wires are read back from SPEF: annotated straight from extraction in a session with two
# corners, they gave the slow corner 140 ps more setup slack and the fast corner 24 ps less hold slack
# than either corner alone.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "ROUTE: no timing read, extraction refused ($message)"
    exit 0
}
write_spef $build/9_route.spef
read_spef $build/9_route.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/route_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/route_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/route_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/route_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area > $reports/route_area.rpt
puts [format "ROUTE: slow corner setup %.1f ps (TNS %.1f), fast corner hold %.1f ps (TNS %.1f)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
