source scripts/handoff_timing.tcl

set corner [string tolower $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set tolerance $::env(HANDOFF_TOLERANCE)
set project [read_record $::env(HANDOFF_RECORD)]

set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*source\s.*$} $text line]} { error "$sdc still sources a file: $line" }

# LAYOUT
read_corner $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design mdp
read_spef $::env(HANDOFF_SPEF)

# HAND-OFF CONSTRAINTS
# Read as the receiving team will: no tree flag and no sign-off helper, so the clock is propagated only
# if the file says so.
read_sdc $sdc
if {[llength [info procs at_mean_arrival]]} { error "$sdc brought in the sign-off helper" }
set handoff [timing_record]
write_record $handoff $::env(HANDOFF_CHECK_RECORD)

# COMPARISON
set failures {}
set largest 0.0
set where ""
dict for {key expected} $project {
    if {![dict exists $handoff $key]} {
        lappend failures "$key: project $expected, missing with the hand-off file"
        continue
    }
    set actual [dict get $handoff $key]
    if {"none" in [list $expected $actual]} {
        if {$expected ne $actual} { lappend failures "$key: project $expected, hand-off $actual" }
        continue
    }
    set difference [expr {$actual - $expected}]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set where " at $key"
    }
    if {abs($difference) > $tolerance} { lappend failures "$key: project $expected, hand-off $actual" }
}
dict for {key actual} $handoff {
    if {![dict exists $project $key]} { lappend failures "$key: hand-off $actual, missing with the project's file" }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach key {setup_worst hold_worst setup_tns hold_tns} {
    lappend summary "$key [dict get $project $key] / [dict get $handoff $key]"
}
puts [format "HANDOFF-SDC-CHECK: %s %s %s (project / hand-off, ps): %s; %d values, largest difference %.3f ps%s, tolerance %s ps" \
    $verdict $mode $corner [join $summary ", "] [dict size $project] $largest $where $tolerance]
foreach failure [lrange $failures 0 19] { puts "HANDOFF-SDC-CHECK: FAIL $mode $corner $failure" }
if {[llength $failures] > 20} { puts "HANDOFF-SDC-CHECK: FAIL $mode $corner and [expr {[llength $failures] - 20}] more" }
if {$verdict ne "PASS"} { exit 1 }
