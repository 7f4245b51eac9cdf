source flow/config.tcl

set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_DEF)
set parasitics $::env(CLOCK_SPEF)
set output $::env(CLOCK_ARRIVALS)

proc stop {message} {
    puts "FAIL clock $message"
    exit 1
}

# LIBRARIES
# One corner a session: the LVT and SLVT cells, the RVT buffer that the constraints name as port driver,
# and the SRAM view, which is typical only and so the same at both corners.
set libs {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
set macro_libs [lmap lef $macro_lefs { string map {/lef/ /lib/NLDM/ .lef .lib} $lef }]
if {[info exists ::env(CLOCK_MACRO_LIBS)]} {
    set macro_libs $::env(CLOCK_MACRO_LIBS)
}
foreach lib $macro_libs {
    if {![file readable $lib]} {
        stop "cannot read the timing model $lib"
    }
}
if {[llength $libs] != 11} {
    stop "found [llength $libs] Liberty files for corner $corner, not 11"
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}

# LAYOUT
if {![file exists $layout]} {
    stop "no layout $layout"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout
if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
}
read_sdc constraints/mdp_func.sdc
set_propagated_clock [all_clocks]
if {[file exists $parasitics]} {
    read_spef $parasitics
    set extraction "SPEF $parasitics"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set extraction "estimated from placement (no $parasitics)"
}

set block [ord::get_db_block]

# INTERNAL LATENCY
# A macro's internal clock latency is the max_clock_tree_path or min_clock_tree_path arc of its clock pin
# in Liberty, if it has one; without such an arc it is zero. The worst entry of the table is taken.
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
            }
        }
    }
    stop "unbalanced Liberty group"
}

proc macro_clock_pins {lib cell} {
    if {[catch {open $lib} handle]} {
        stop "cannot read the timing model $lib ($handle)"
    }
    set text [read $handle]
    close $handle
    set scale 1000.0
    if {[regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit] && $unit eq "ps"} {
        set scale 1.0
    }
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text where]} {
        return {}
    }
    set body [group_body $text [lindex $where 1]]
    set pins {}
    foreach {match name} [regexp -all -inline -indices {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $body] {
        set name [string range $body {*}$name]
        set pin [group_body $body [lindex $match 0]]
        if {![regexp {clock\s*:\s*true} $pin]} continue
        set latency {min 0.0 max 0.0}
        foreach {arc} [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $pin] {
            set timing [group_body $pin [lindex $arc 0]]
            if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $timing -> which]} continue
            set values {}
            foreach {all list} [regexp -all -inline {values\s*\(([^)]*)\)} $timing] {
                foreach value [split [string map {\" "" \\ "" \n ""} $list] ,] {
                    lappend values [expr {[string trim $value] * $scale}]
                }
            }
            if {![llength $values]} {
                stop "the ${which}_clock_tree_path arc of $cell/$name in $lib has no values"
            }
            if {[llength $values]} {
                dict set latency $which [expr {$which eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
            }
        }
        dict set pins $name $latency
    }
    return $pins
}

set internal {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [dict exists $internal $master]} continue
    foreach lib $macro_libs {
        set pins [macro_clock_pins $lib $master]
        if {[dict size $pins]} {
            dict set internal $master $pins
            break
        }
    }
    if {![dict exists $internal $master]} {
        stop "no Liberty names the clock pins of $master"
    }
    dict for {pin latency} [dict get $internal $master] {
        puts [format "CLOCK %s %s/%s internal latency min %.1f ps, max %.1f ps (%s)" $corner $master $pin \
            [dict get $latency min] [dict get $latency max] \
            [expr {[dict get $latency max] == 0 && [dict get $latency min] == 0 ? "no clock tree path in its Liberty" : "from its Liberty"}]]
    }
}

# TREE
# The check needs a built tree: the clock port must drive buffers only, never a clock pin of a flop,
# gate or macro.
proc plain {name} {
    string map {\\ {}} $name
}
set root [[$block findBTerm clk] getNet]
if {$root eq "NULL"} {
    stop "the port clk has no net"
}
set direct 0
foreach iterm [$root getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        incr direct
    }
}
if {$direct} {
    stop "no clock tree in $layout: the port clk drives $direct clock pins directly"
}

proc gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            return 0
        }
    }
    return 0
}

# ARRIVALS
# Rising-edge arrivals at every flop clock pin and every macro clock pin, early and late, each with the
# constraints' derates. A macro pin adds its internal latency.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend sinks [list flop [plain [$inst getName]] [get_name $pin] [gated [sta::sta_to_db_pin $pin]] 0.0 0.0 $pin]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $internal $master]} continue
    dict for {pin latency} [dict get $internal $master] {
        set sta_pin [sta::find_pin "[plain [$inst getName]]/$pin"]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            stop "no pin $pin on [plain [$inst getName]]"
        }
        lappend sinks [list macro [plain [$inst getName]] $pin 0 [dict get $latency min] [dict get $latency max] $sta_pin]
    }
}

set handle [open $output w]
puts $handle "# corner $corner, layout $layout, parasitics $extraction"
dict for {master pins} $internal {
    dict for {pin latency} $pins {
        puts $handle [format "# internal latency %s/%s min %.1f ps, max %.1f ps (%s)" $master $pin \
            [dict get $latency min] [dict get $latency max] \
            [expr {[dict get $latency max] == 0 && [dict get $latency min] == 0 ? "the model states no clock tree path, so 0 ps is taken; an estimate" : "from the model's clock tree path arcs"}]]
    }
}
set missing {}
foreach sink $sinks {
    lassign $sink kind name pin behind_gate internal_min internal_max sta_pin
    set early [get_property $sta_pin arrival_min_rise]
    set late [get_property $sta_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend missing "$name/$pin"
        continue
    }
    puts $handle [format "%s\t%s\t%s\t%d\t%.2f\t%.2f" $kind $name $pin $behind_gate \
        [expr {$early + $internal_min}] [expr {$late + $internal_max}]]
}
close $handle
if {[llength $missing]} {
    stop "[llength $missing] clock pins have no arrival, such as [lrange $missing 0 3]"
}
puts "CLOCK $corner [llength $sinks] clock pins, parasitics $extraction"
