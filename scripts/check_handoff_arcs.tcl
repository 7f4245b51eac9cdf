source scripts/handoff_timing.tcl

set corner [string tolower $::env(HANDOFF_CORNER)]
set model $::env(HANDOFF_MODEL)
set tolerance $::env(HANDOFF_TOLERANCE)

# FLAT ARCS
set flat {}
set in [open $::env(HANDOFF_ARCS)]
while {[gets $in line] >= 0} {
    if {[llength $line] != 6 || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
        error "$::env(HANDOFF_ARCS): unreadable line '$line'"
    }
    lassign $line slew load port kind edge value
    if {$value ne "none" && ![string is double -strict $value]} { error "$::env(HANDOFF_ARCS): unreadable value in '$line'" }
    dict set flat "$slew $load" "$port $kind $edge" $value
}
close $in
if {![dict size $flat]} { error "$::env(HANDOFF_ARCS) holds no arcs" }

# MODEL
# The model comes first, since the first library sets the units of the constraints. The SRAM view is
# read too, so that the views' SRAM derate names a cell as it does in the flat session.
suppress_msg 1212
read_liberty $model
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set cell [get_lib_cells -quiet */mdp]
if {[llength $cell] != 1} { error "$model has no cell mdp" }

# ONE-INSTANCE NETLIST
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            if {![regexp {\[(\d+)\]$} [get_name [$members next]] -> bit]} { error "$model: unreadable member of bus $name" }
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend declarations "    [get_property $port direction] $range$name;"
    lappend connections $name
}
$ports finish
set out [open $::env(HANDOFF_WRAPPER) w]
puts $out "module model_top ([join $connections {, }]);"
puts $out [join $declarations \n]
puts $out "    mdp u_model ([join [lmap name $connections { format {.%s(%s)} $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $::env(HANDOFF_WRAPPER)
link_design model_top

# The chip's timing applies the views' 5% cell derate to the model's clock-to-output arcs, which are
# written without it. The setup and hold arcs carry the block's derate already, and a cell delay
# derate does not touch them.
set clock [views_at_ports $::env(HANDOFF_VIEWS_SDC)]
set period [get_property [get_clocks $clock] period]

# COMPARISON
proc interface {port} {
    if {[regexp {^(disp|ldp|stp|csr|ret|rdy|squash|scan)_} $port -> name]} { return $name }
    if {$port eq "rst_n"} { return rst }
    error "port $port belongs to no interface"
}

set failures {}
set compared 0
set largest {}
set worst {0.0 ""}
dict for {point expected_arcs} $flat {
    lassign $point slew load
    set_point $slew $load
    set arcs [port_arcs $clock $period]
    dict for {arc expected} $expected_arcs {
        lassign $arc port kind edge
        set place "$port $kind $edge at $slew ps, $load fF"
        if {![dict exists $arcs $arc]} {
            lappend failures "$place: no such port on the model"
            continue
        }
        set actual [dict get $arcs $arc]
        dict unset arcs $arc
        if {$expected eq "none" && $actual eq "none"} continue
        if {$expected eq "none" || $actual eq "none"} {
            lappend failures "$place: flat [number $expected], model [number $actual]"
            continue
        }
        incr compared
        set difference [expr {$actual - $expected}]
        set group "[interface $port] $kind"
        if {![dict exists $largest $group]} { dict set largest $group [list 0 0.0 ""] }
        lassign [dict get $largest $group] count most where
        incr count
        if {abs($difference) >= abs($most)} {
            set most $difference
            set where [format "%s (flat %.2f, model %.2f)" $place $expected $actual]
        }
        dict set largest $group [list $count $most $where]
        if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $place] }
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s: flat %.2f, model %.2f, difference %+.2f ps" $place $expected $actual $difference]
        }
    }
    dict for {arc actual} $arcs { lappend failures "$arc at $slew ps, $load fF: no such port in the flat timing" }
}
if {!$compared} { lappend failures "no arc was compared" }

foreach group [lsort [dict keys $largest]] {
    lassign [dict get $largest $group] count most where
    puts [format "HANDOFF-ARCS: %s %-12s %5d arcs, largest %+7.2f ps at %s" $corner $group $count $most $where]
}
foreach failure $failures { puts "HANDOFF-ARCS: FAIL $corner $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "HANDOFF-MODEL: %s %s %s, %d arcs at %d points, %d failing at a tolerance of %s ps, largest %+.2f ps at %s" $verdict $corner \
    [file tail $model] $compared [dict size $flat] [llength $failures] $tolerance {*}$worst]
if {$verdict ne "PASS"} { exit 1 }
