source flow/config.tcl
set lq_entries $::env(HAZARDS_LQ_ENTRIES)
set last_row [expr {$lq_entries - 1}]

foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc constraints/mdp_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HAZARDS_EDIT)]} {
    source $::env(HAZARDS_EDIT)
}

# REGISTERS BY NAME
# Register names keep their RTL path, so each hazard's ends are found by pattern on the full name.
set registers {}
foreach cell [get_cells *] {
    if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} continue
    lappend registers [list [get_full_name $cell] $cell]
}

proc pins_of {pattern pin} {
    global registers
    set found {}
    foreach entry $registers {
        lassign $entry name cell
        if {[regexp $pattern $name]} {
            lappend found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
        }
    }
    if {![llength $found]} { error "HAZARDS: no register matches $pattern" }
    return $found
}

# HAZARDS
# Each row is the path class that the specification budgets, from its starting registers or ports to
# its ending registers, and the worst setup path between them at SS.
set store_registers [pins_of {^store_(pipe_sq|pipe_valid|captured|index)} CLK]
set hazards [list \
    "resolve to ready, any row" $store_registers [pins_of {^u_matrix\.g_row\[\d+\]\.ready} D] \
    "resolve to ready, row 0" $store_registers [pins_of {^u_matrix\.g_row\[0\]\.ready} D] \
    "resolve to ready, row $last_row" $store_registers [pins_of "^u_matrix\\.g_row\\\[$last_row\\\]\\.ready" D] \
    "CAM search, store address to match" [pins_of {^store_pipe_(addr|mask)} CLK] [pins_of {^u_cam\.g_row\[\d+\]\.matched} D] \
    "oldest-match pick" [pins_of {^u_cam\.g_row\[\d+\]\.matched} CLK] [pins_of {^u_squash\.squash_} D] \
    "flush ports to squash register" [get_ports ret_flush*] [pins_of {^u_squash\.squash_} D] \
    "dispatch to row, any row" [pins_of {^g_copy\[\d\]\.u_predict\.write_} CLK] [pins_of {^u_matrix\.g_row\[\d+\]\.row\[} D] \
    "dispatch to row $last_row" [pins_of {^g_copy\[\d\]\.u_predict\.write_} CLK] [pins_of "^u_matrix\\.g_row\\\[$last_row\\\]\\.row\\\[" D] \
    "SRAM read to vector register" [get_pins -hierarchical */rclk] [pins_of {^g_copy\[\d\]\.u_predict\.rotate_vector} D]]

set status 0
foreach {name from to} $hazards {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
        puts "HAZARDS: FAIL $name: no timed path"
        set status 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set stages [llength [get_property $path points]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} { set status 1 }
    puts [format "HAZARDS: %s %-36s %7.1f ps, %s to %s, %d pins" $verdict $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $stages]
}
if {$status} {
    puts "HAZARDS: FAIL"
    exit 1
}
puts "HAZARDS: PASS, every hazard path meets setup at SS"
