source flow/config.tcl

set corner $::env(CLASSES_CORNER)
set netlist $::env(CLASSES_NETLIST)
set parasitics $::env(CLASSES_SPEF)
set sdc $::env(CLASSES_SDC)

# LIBRARIES
switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "CLASSES_CORNER is $corner, not slow or fast" }
}
foreach file [concat $libs $netlist $parasitics $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
suppress_msg 1212
foreach lib $libs { read_liberty $lib }

# LAYOUT
# The router's database can't be read here, so the layout comes in as its netlist or DEF and the
# extracted parasitics. The LEF views let the sign-off helper leave the macros out of the mean clock
# arrival, and a DEF adds the span of each worst path.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[file extension $netlist] eq ".def"} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design mdp
}
read_spef $parasitics

# CONSTRAINTS
# The layout has its clock tree, so the flag goes up before the file is read. The sign-off helper then
# counts the port budgets from the registers' mean clock arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLASSES
set classes_setup [expr {[info exists ::env(CLASSES_SETUP)] ? $::env(CLASSES_SETUP) : {}}]
set classes_hold [expr {[info exists ::env(CLASSES_HOLD)] ? $::env(CLASSES_HOLD) : {}}]
set classes_full [expr {[info exists ::env(CLASSES_FULL)] ? $::env(CLASSES_FULL) : 0}]
source scripts/timing_classes.tcl
