set top $::env(CHECK_TOP)
set lib_file $::env(CHECK_LIB)
set clock $::env(CHECK_CLOCK)

# NETLIST PORTS
# The netlist's cells have no views here, so they link as black boxes; only the top's ports are used.
read_liberty $lib_file
set library [get_name [lindex [get_libs *] end]]
suppress_msg 198
read_verilog $::env(CHECK_NETLIST)
link_design $top

# MODEL PINS
set cell [get_lib_cells $library/$top]
if {[llength $cell] != 1} { error "FAIL: $lib_file has no cell $top" }
set model_pins {}
set iter [$cell liberty_port_iterator]
while {[$iter has_next]} {
    set port [$iter next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} { dict set model_pins [get_name [$members next]] 1 }
        $members finish
    } else {
        dict set model_pins [get_name $port] 1
    }
}
$iter finish

set missing {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $model_pins $name]} { lappend missing $name }
    dict unset model_pins $name
}
set extra [dict keys $model_pins]

# ARCS
set arcs 0
set roles {}
foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
    dict incr roles [$arc_set role]
}
proc role_count {role} {
    global roles
    expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}
}

set clock_pins [get_lib_pins -quiet $library/$top/$clock]
set clock_ok [expr {[llength $clock_pins] == 1 && [get_property $clock_pins is_clock]}]

set outputs [expr {[role_count "Reg Clk to Q"] + [role_count combinational]}]
set verdict [expr {$clock_ok && ![llength $missing] && ![llength $extra] && $outputs > 0 \
    && [role_count setup] > 0 && [role_count hold] > 0 ? "PASS" : "FAIL"}]
puts [format "HANDOFF-LIB: %s %s, %d of %d ports, %d extra pins, clock pin %s %s, %d arcs (%d output, %d setup, %d hold arc sets)" \
    $verdict $library [expr {[llength [get_ports *]] - [llength $missing]}] [llength [get_ports *]] [llength $extra] \
    $clock [expr {$clock_ok ? "present" : "missing"}] $arcs $outputs [role_count setup] [role_count hold]]
if {[llength $missing]} { puts "missing: [lrange $missing 0 19]" }
if {[llength $extra]} { puts "extra: [lrange $extra 0 19]" }
if {$verdict ne "PASS"} { exit 1 }
