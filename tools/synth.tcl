set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set stages $::env(SYNTH_STAGES)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT first, since the first library sets the units and gives the flops, then SLVT for late paths. The RVT
# buffer library is read only for the port driver of the constraints, and the SRAM view comes last.
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef

# CELL CHOICE
# The flow's list for the level, so that synthesis and repair use the same cells.
source flow/config.tcl
set_dont_use $dont_use
unset_dont_use $free_cells

# REGISTERS
# Registers keep their names and polarity and are neither dropped nor joined when constant or equal, so
# that the RTL check of sign-off can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set defines {}
foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt
report_checks -path_count 1 > $reports/synth_worst.rpt
write_netlist $netlist
