source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/$::env(FINAL_FROM).odb

# CHECKS
check_placement
global_connect

# OUTPUTS
set block [ord::get_db_block]
set physical_only [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} continue
    $master getName
}]]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_only $build/final.v
puts "FINAL: [$block getName] from $::env(FINAL_FROM), netlist without [llength $physical_only] physical-only masters"

# PARASITICS
# Extracted after the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
