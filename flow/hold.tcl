source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers


# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that no port drives logic or a
# long wire directly. The cell is named, since the smallest buffer of the libraries is a delay cell.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# SCAN ENABLE TREE
# scan_en reaches every flop and row gate. It is left free in the constraints, so its tree is built
# here like any high-fanout net and its paths are timed in both states.
estimate_parasitics -placement
repair_design
detailed_placement

# HOLD REPAIR
# Hold is repaired at the fast corner with a small margin. The SRAM inputs need 50 ps of hold there,
# and the write address, data and mask of a copy are one net for all four macros, so the delay cells
# go once on each shared net, ahead of its macro pins.
puts [format "HOLD: before repair, worst hold slack %.1f ps, setup %.1f ps" [worst_slack -min] [worst_slack -max]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit \
    {*}[expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : {}}]
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/hold_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/hold_latency_$corner.rpt
}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_electrical.rpt
report_design_area > $reports/hold_area.rpt
puts [format "HOLD: fast corner worst hold slack %.1f ps, TNS %.1f ps; slow corner worst setup slack %.1f ps, TNS %.1f ps" \
    [worst_slack -min] [total_negative_slack -min] [worst_slack -max] [total_negative_slack -max]]
add_early_port_drivers
puts [format "HOLD: with the input drivers for hold too, fast corner worst hold slack %.1f ps" [worst_slack -min]]

write_db $build/7_hold.odb
write_def $build/7_hold.def
