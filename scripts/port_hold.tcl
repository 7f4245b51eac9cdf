source flow/config.tcl
set corner $::env(PORT_HOLD_CORNER)
set drivers $::env(PORT_HOLD_DRIVERS)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1

# CONDITIONS
# signoff: the functional constraints as written. views: the same without their port drivers, as the
# timing views are written, so that each input and the clock arrive with an ideal edge.
switch $drivers {
    signoff {
        read_sdc constraints/mdp_func.sdc
    }
    views {
        rename ::set_driving_cell ::held_set_driving_cell
        proc ::set_driving_cell {args} { incr ::held_drivers }
        set ::held_drivers 0
        read_sdc constraints/mdp_func.sdc
        rename ::set_driving_cell {}
        rename ::held_set_driving_cell ::set_driving_cell
        if {!$::held_drivers} {
            error "constraints/mdp_func.sdc drives no port"
        }
    }
    default {
        error "PORT_HOLD_DRIVERS must be signoff or views, not '$drivers'"
    }
}
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_HOLD_EDIT)]} {
    source $::env(PORT_HOLD_EDIT)
}

# WORST HOLD BY INPUT GROUP
# Ports are grouped by name without the bit index. A group with no timed path or a negative slack fails.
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
        puts "PORT-HOLD: FAIL $corner $drivers $group has no timed hold path"
        set status 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack < 0 ? "FAIL " : ""}]
    if {$slack < 0} {
        set status 1
    }
    puts [format "PORT-HOLD: %s%s %-7s %-14s worst hold %7.1f ps at %s" $verdict $corner $drivers $group \
        $slack [get_full_name [get_property $path endpoint]]]
}
if {$status} {
    exit 1
}
puts "PORT-HOLD: PASS $corner $drivers, every input group holds"
