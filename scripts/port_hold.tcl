source flow/config.tcl
set corner $::env(PORT_HOLD_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc constraints/mdp_func.sdc
set_propagated_clock [all_clocks]

# WORST HOLD BY INPUT GROUP
# Ports are grouped by name without the bit index; a group with no timed path fails.
set groups {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk rst_n scan_en} || [string match scan_in* $name]} continue
    dict lappend groups [regsub {\[.*} $name ""] $port
}
set status 0
foreach group [lsort [dict keys $groups]] {
    set paths [find_timing_paths -path_delay min -from [dict get $groups $group] -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "PORT-HOLD: FAIL $corner $group has no timed hold path"
        set status 1
        continue
    }
    set path [lindex $paths 0]
    puts [format "PORT-HOLD: %s %-14s worst hold %7.1f ps at %s" $corner $group \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
if {$status} { exit 1 }
