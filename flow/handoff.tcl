source flow/config.tcl
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set view [string tolower $::env(HANDOFF_VIEW)]

# LIBRARIES
# The typical corner has no list in the flow settings, since no stage times it. The SRAM view is its own.
set typical_libs {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend typical_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
lappend typical_libs $platform/lib/NLDM/$macro_master.lib

switch $view {
    ss { set libs $slow_libs }
    tt { set libs $typical_libs }
    ff { set libs $fast_libs }
    lef { set libs $slow_libs }
    default { error "HANDOFF_VIEW must be lef, ss, tt or ff, not '$view'" }
}
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb

# ABSTRACT
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$::env(TOP).lef
    puts "HANDOFF: lef $handoff/$::env(TOP).lef"
} else {

    # TIMING
    # Each corner is written in a session of its own. With several corners loaded, every model took the
    # slow clock-to-output, which hides hold misses at the chip level.
    read_spef $build/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/mdp_views.sdc
    set_propagated_clock [all_clocks]

    # Sign-off's timer takes each input arc of a gate alone, also where two inputs share a net, and the
    # models must follow it. The timer's own setting for that comes from the tool layer.
    if {[info exists ::env(MODEL_TIMER_SETUP)]} {
        source $::env(MODEL_TIMER_SETUP)
    }
    write_timing_model -library_name $::env(TOP)_$view -cell_name $::env(TOP) $handoff/$::env(TOP)_$view.lib
    puts [format "HANDOFF: %s from %d libraries, setup %.1f ps, hold %.1f ps" $view [llength $libs] \
        [worst_slack -max] [worst_slack -min]]
}
