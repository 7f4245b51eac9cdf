source scripts/handoff_timing.tcl

set corner [string tolower $::env(HANDOFF_CORNER)]
set points $::env(HANDOFF_POINTS)
if {![llength $points] || [llength $points] % 2} { error "HANDOFF_POINTS must hold slew and load pairs, not '$points'" }

# LAYOUT
read_corner $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design mdp
set clock [views_at_ports $::env(HANDOFF_VIEWS_SDC)]
set period [get_property [get_clocks $clock] period]

# ARCS AT EACH POINT
# The parasitics are read after the load is set: a port load set later is timed without the wire of
# the port's net.
set out [open $::env(HANDOFF_ARCS) w]
foreach {slew load} $points {
    set_point $slew $load
    read_spef $::env(HANDOFF_SPEF)
    set arcs [port_arcs $clock $period]
    dict for {key value} $arcs { puts $out "$slew $load $key [number $value]" }
    set found [llength [lsearch -all -not [dict values $arcs] none]]
    puts "HANDOFF-ARCS: flat $corner at $slew ps and $load fF, $found of [dict size $arcs] port arcs with a path"
}
close $out
