# SETTINGS
# Limits in ps: every endpoint whose slack is below a limit is counted. An empty list leaves that check
# out of the session, which is said in the output.
if {![info exists classes_setup]} { set classes_setup {0} }
if {![info exists classes_hold]} { set classes_hold {0} }
if {![info exists classes_setup_scene]} { set classes_setup_scene "" }
if {![info exists classes_hold_scene]} { set classes_hold_scene "" }
if {![info exists classes_top]} { set classes_top mdp }
if {![info exists classes_macros]} { set classes_macros {fakeregfile_*} }
if {![info exists classes_full]} { set classes_full 0 }   ;# classes with a full path report
if {![info exists classes_ports]} { set classes_ports {disp_ ldp_ stp_ csr_ ret_ rdy_ squash_ scan_ rst_n} }

proc classes_fail {message} {
    puts "CLASSES FAIL $message"
    error "timing classes: $message"
}

# SCENE
# A session with one corner uses it for both checks. With several, setup goes to the one named slow and
# hold to the one named fast, unless the caller names them. Some builds list scenes as objects.
proc classes_scene {wanted fallback} {
    set scenes [lmap scene [sta::scenes] { expr {[string match *_p_Scene $scene] ? [$scene name] : $scene} }]
    if {![llength $scenes]} { classes_fail "no timing scene: nothing is linked" }
    if {$wanted ne ""} {
        if {$wanted ni $scenes} { classes_fail "no scene $wanted among {$scenes}" }
        return $wanted
    }
    if {[llength $scenes] == 1} { return [lindex $scenes 0] }
    if {$fallback in $scenes} { return $fallback }
    classes_fail "scenes {$scenes}: name the one to use"
}

# UNITS
# A unit is the first level of an instance path, and the table copies keep their second level too
# (g_copy[2].u_table). A register of the top module itself is in unit mdp, and every SRAM macro is in
# unit sram. A port falls in the group of its interface prefix.
proc classes_unit {pin} {
    global classes_ports classes_top classes_macros
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        foreach prefix $classes_ports {
            if {[string match $prefix* $name]} { return [string trimright $prefix _] }
        }
        classes_fail "port $name is in no port group"
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} { classes_fail "pin [get_full_name $pin] has no instance" }
    foreach pattern $classes_macros {
        if {[string match $pattern [get_property $cell ref_name]]} { return sram }
    }
    set levels [split [string map {\\ {}} [get_full_name $cell]] .]
    if {[llength $levels] == 1} { return $classes_top }
    if {[string match {g_copy\[*\]} [lindex $levels 0]]} { return [join [lrange $levels 0 1] .] }
    return [lindex $levels 0]
}

# PATH RECORD
# The timer frees its path ends at the next arrival query, so each worst path is kept as plain values:
# its end pins, slack and the pins on it, each with arrival, and the cell of every driving pin.
proc classes_record {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell ""
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [regsub {_ASAP7_75t} [get_property [get_cells -of_objects $pin] ref_name] ""]
        }
        lappend points [list [get_full_name $pin] [get_property $point arrival] $cell]
    }
    if {![llength $points]} { classes_fail "a path to [get_full_name [get_property $path_end endpoint]] has no points" }
    list [get_property $path_end startpoint] [get_property $path_end endpoint] [get_property $path_end slack] $points
}

# LAUNCH
# The data-path delay counts from the launching clock pin of a register or macro (clock to output
# included), and from the port's own arrival, budget included, for an input. The clock arrival is the
# last point of the source clock path in the timer's JSON report. Pin properties give no clean clock
# arrival where a clock gate also carries data. The same report gives the ends' placement, if any.
proc classes_launch {record scene side} {
    lassign $record start end slack points
    set from [expr {[get_property $start is_port] ? $start : [get_cells -of_objects $start]}]
    with_output_to_variable report [list report_checks -path_delay $side -scenes $scene -from $from -to $end -format json]
    if {![regexp {"source_path": \[(.*?)\]\s*,\s*"(?:target_clock|data_arrival_time)"} $report -> data]} {
        classes_fail "no source path in the JSON report to [get_full_name $end]"
    }
    set xy [regexp -all -inline {"x": ([-0-9.e+]+),\s*"y": ([-0-9.e+]+)} $data]
    set span ""
    if {[llength $xy] >= 6} {
        lassign [lrange $xy 0 2] -> x0 y0
        lassign [lrange $xy end-2 end] -> x1 y1
        set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) * 1e6}]
    }
    if {[get_property $start is_port]} { return [list [lindex $points 0 1] $span] }
    if {![regexp {"source_clock_path": \[(.*?)\]\s*,\s*"source_path"} $report -> clock]} {
        classes_fail "no source clock path in the JSON report from [get_full_name $start]"
    }
    set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $clock]
    if {![llength $arrivals]} { classes_fail "no clock arrival in the JSON report from [get_full_name $start]" }
    list [sta::time_sta_ui [lindex $arrivals end]] $span
}

# PATH SUMMARY
# Clock to output counts as cell delay. The span is the distance from start to end pin (um, x plus y).
proc classes_path {record scene side} {
    lassign $record start end slack points
    lassign [classes_launch $record $scene $side] launch span
    set cells {}
    set cell_delay 0.0
    set wire_delay 0.0
    set last $launch
    foreach point $points {
        lassign $point pin arrival cell
        if {$cell ne ""} {
            lappend cells $cell
            set cell_delay [expr {$cell_delay + $arrival - $last}]
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $last}]
        }
        set last $arrival
    }
    format "%s -> %s, slack %.1f, data path %.1f (cells %.1f, wires %.1f, %d stages%s): %s" \
        [get_full_name $start] [get_full_name $end] $slack [expr {$last - $launch}] $cell_delay $wire_delay \
        [llength $cells] [expr {$span eq "" ? "" : [format ", span %.0f um" $span]}] [join $cells " "]
}

# TABLE
proc classes_table {check scene limit full} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set path_ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$limit - 1e-3}]]

    set rows {}
    set seen {}
    foreach path_end $path_ends {
        set end_name [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $seen $end_name]} continue
        dict set seen $end_name 1
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} { classes_fail "slack '$slack' at $end_name" }
        set class "[classes_unit [get_property $path_end startpoint]] -> [classes_unit [get_property $path_end endpoint]]"
        if {![dict exists $rows $class] || $slack < [lindex [dict get $rows $class] 1]} {
            set count [expr {[dict exists $rows $class] ? [lindex [dict get $rows $class] 0] : 0}]
            set total [expr {[dict exists $rows $class] ? [lindex [dict get $rows $class] 2] : 0.0}]
            dict set rows $class [list $count $slack $total [classes_record $path_end]]
        }
        lassign [dict get $rows $class] count worst total record
        incr count
        if {$slack < 0} { set total [expr {$total + $slack}] }
        dict set rows $class [list $count $worst $total $record]
    }

    puts ""
    puts [format "CLASSES %s %s below %s ps: %d endpoints in %d classes" $check $scene $limit [dict size $seen] [dict size $rows]]
    if {![dict size $rows]} {
        puts [format "CLASSES %s %s none below %s ps" $check $scene $limit]
        return
    }
    set order [lsort -real -index 1 [lmap {class row} $rows { list $class [lindex $row 1] }]]
    puts [format "%-44s %9s %10s %11s" class endpoints "worst ps" "total ps"]
    foreach item $order {
        lassign [dict get $rows [lindex $item 0]] count worst total
        puts [format "%-44s %9d %10.1f %11.1f" [lindex $item 0] $count $worst $total]
    }
    puts "worst path of each class:"
    foreach item $order {
        puts "  [lindex $item 0]: [classes_path [lindex [dict get $rows [lindex $item 0]] 3] $scene $side]"
    }

    # FULL PATHS
    foreach item [lrange $order 0 [expr {$full - 1}]] {
        lassign [lindex [dict get $rows [lindex $item 0]] 3] start end
        set from [expr {[get_property $start is_port] ? $start : [get_cells -of_objects $start]}]
        puts "full path of [lindex $item 0]:"
        report_checks -path_delay $side -scenes $scene -from $from -to $end -fields {slew cap fanout} -digits 1
    }
}

# SESSION CHECK
# A session without a linked design, clocks or constrained endpoints must stop here, so that an empty
# table is never read as a clean one.
if {[catch {sta::worst_slack_cmd max}] || [catch {sta::endpoint_count} endpoints] || $endpoints == 0} {
    classes_fail "no timing endpoints: link a design and read its constraints first"
}
if {![llength [all_clocks]]} { classes_fail "no clocks: read the constraints first" }

# SETUP AND HOLD
# Full path reports go with the widest limit only, since the narrower tables hold the same worst paths.
foreach check {setup hold} fallback {slow fast} {
    set limits [set classes_$check]
    if {![llength $limits]} {
        puts "CLASSES $check not run in this session"
        continue
    }
    set scene [classes_scene [set classes_${check}_scene] $fallback]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set scene_object [sta::find_scene $scene]
    puts [format "CLASSES %s %s worst %.1f ps, total %.1f ps, %d endpoints in the session" $check $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]] $endpoints]
    foreach limit $limits {
        if {![string is double -strict $limit]} { classes_fail "limit '$limit' is not a number" }
        set widest [expr {$limit == [tcl::mathfunc::max {*}$limits]}]
        classes_table $check $scene $limit [expr {$widest ? $classes_full : 0}]
    }
}
