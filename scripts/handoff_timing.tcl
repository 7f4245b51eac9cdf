# LIBRARIES
# One corner a session: the LVT and SLVT cells, the RVT buffer that the constraints name as port driver,
# and the SRAM's single (typical) view, which the constraints derate.
proc corner_libraries {corner} {
    set platform $::env(PLATFORM_DIR)
    set corner [string toupper $corner]
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
    if {[llength $libs] != 11} {
        error "found [llength $libs] Liberty files for corner $corner, not 11"
    }
    lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib
}

proc read_corner {corner} {
    suppress_msg 1212
    foreach lib [corner_libraries $corner] { read_liberty $lib }
}

# VIEWS CONSTRAINTS AT THE PORTS
# Zero external delay on every port and no clock uncertainty: a model's arcs count from its clk pin, so
# this is where model and flat timing must agree. The budgets are dropped while the file is read, because
# OpenSTA can't replace an input delay that has a reference pin. The reset loses its bound, which the
# model turns into a plain setup arc against clk.
proc views_at_ports {sdc} {
    rename ::set_input_delay ::views_input_delay
    rename ::set_output_delay ::views_output_delay
    proc ::set_input_delay args {}
    proc ::set_output_delay args {}
    set status [catch {read_sdc $sdc} message]
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::views_input_delay ::set_input_delay
    rename ::views_output_delay ::set_output_delay
    if {$status} { error $message }

    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    unset_path_exceptions -setup -from [get_ports rst_n]
    set clocks [all_clocks]
    if {[llength $clocks] != 1} { error "$sdc gives [llength $clocks] clocks, not one" }
    set clock [get_name [lindex $clocks 0]]
    set inputs [lsearch -all -inline -not [all_inputs] [get_ports $clock]]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    return $clock
}

proc set_point {slew load} {
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
}

# PORT ARCS
# Each port's arcs read back from its slacks with zero external delay: setup and hold of an input,
# latest and earliest clock to output. A port without a path gives "none". So does a port that reaches
# no cell, for which the timer reports a slack of 0.
proc port_arcs {clock period} {
    set arcs {}
    foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
        if {$port eq $clock} continue
        set object [get_ports $port]
        set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]
        set direction [get_property $object direction]
        foreach edge {rise fall} {
            set late [get_property $object slack_max_$edge]
            set early [get_property $object slack_min_$edge]
            set no_late [expr {!$connected || $late > 1e29}]
            set no_early [expr {!$connected || $early > 1e29}]
            if {$direction eq "input"} {
                dict set arcs "$port setup $edge" [expr {$no_late ? "none" : $period - $late}]
                dict set arcs "$port hold $edge" [expr {$no_early ? "none" : -$early}]
            } elseif {$direction eq "output"} {
                dict set arcs "$port late $edge" [expr {$no_late ? "none" : $period - $late}]
                dict set arcs "$port early $edge" [expr {$no_early ? "none" : $early}]
            } else {
                error "port $port is $direction"
            }
        }
    }
    return $arcs
}

proc number {value} {
    if {$value eq "none"} { return none }
    format %.3f $value
}

# TIMING RECORD
# Worst slack and total negative slack for setup and hold, then every port's own worst slacks, so that a
# port budget that moved shows even where it sets no worst path.
proc timing_record {} {
    set record [dict create \
        setup_worst [number [worst_slack -max]] hold_worst [number [worst_slack -min]] \
        setup_tns [number [total_negative_slack -max]] hold_tns [number [total_negative_slack -min]]]
    foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set slack [get_property [get_ports $port] slack_${side}_$edge]
                dict set record $port/${side}_$edge [expr {$slack > 1e29 ? "none" : [number $slack]}]
            }
        }
    }
    return $record
}

proc write_record {record file} {
    set out [open $file w]
    dict for {key value} $record { puts $out "$key $value" }
    close $out
}

proc read_record {file} {
    set record {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 2} { error "$file: unreadable line '$line'" }
        dict set record {*}$line
    }
    close $in
    if {![dict size $record]} { error "$file is empty" }
    return $record
}
