source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/5_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM clock pin is driven by a gate of its own. The tree builder would put the gates on a tree of
# their own and clock the macros early, so the gates' clock inputs are taken off before the tree is
# built and joined to leaves of the register tree afterwards.
set macro_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
        set driver [[$iterm getNet] getFirstOutput]
        lappend macro_pins $iterm
        lappend gate_pins [[$driver getInst] findITerm CLK]
    }
}
foreach iterm $gate_pins {
    if {[$iterm getNet] ne $clock_net} {
        error "CTS: [[$iterm getInst] getName] is not clocked from clk"
    }
    $iterm disconnect
}
puts "CTS: [llength $gate_pins] SRAM clock gates taken off clk"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]

# LEAVES FOR THE SRAM GATES
# The two macros of a pair face each other across their channel, so their four clock pins and the four
# gates in front of them lie within a few microns. Each pair gets one leaf buffer beside its feeding net,
# driving its four gates, and the leaf is fed from a register tree net whose arrival, with the buffer's
# and the gate's delay, comes closest to the registers' mean at the macro pins. At most three pairs share
# a feeding net: twenty leaves on one level-3 net once slowed every register below it by 15 ps and set
# the latest clock arrival of the block. A pair fed from the net that feeds the register leaves (the
# first 1,000 ps layout, east pair of copy 3) came 28 ps after the latest flop at SS, so the feeds start
# one level above that net, and the gate's own delay moves them up to one level more.
#
# The leaf buffer stands at the feeding net's pin nearest to the pair, and the wire up to the channel's
# mouth belongs to the pair's own net. Where that wire hung on the feeding net, or the gates hung on a
# register leaf directly, it delayed the registers beyond: in the release 3.0 layout such nets held the
# latest flops, and taking the wire off them moved the latest arrival at SS from 256.5 to 240.9 ps.
estimate_parasitics -placement

proc pin_arrival {name} {
    with_output_to_variable text { report_arrival -digits 3 $name }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf behind a row gate is no source: a buffer on it would gate the SRAM clock with that row.
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    expr {[llength [$net getBTerms]] > 0}
}

# Register leaves on the ungated tree, with the mean arrival at their registers.
set leaves {}
set sum 0.0
set count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set arrivals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [pin_arrival [$inst getName]/CLK]
        if {$arrival ne {}} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals] || ![ungated $net]} continue
    set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
    lappend leaves [list $buffer [centre [$buffer getBBox]]]
}
set mean [expr {$sum / $count}]
set target [expr {$mean + $macro_clock_offset}]
puts [format "CTS: %d register leaves, mean register clock arrival %.1f ps, SRAM target %.1f ps" [llength $leaves] $mean $target]

# Pairs: pins closer than the pair reach in x share a leaf.
set pins_by_x [lsort -real -index 0 [lmap iterm $macro_pins gate $gate_pins { list [lindex [centre [$iterm getBBox]] 0] $iterm $gate }]]
set pairs {}
set group {}
set group_x {}
foreach entry $pins_by_x {
    lassign $entry x iterm gate
    if {[llength $group] && $x - $group_x > $macro_pair_reach * $dbu} {
        lappend pairs $group
        set group {}
    }
    if {![llength $group]} {
        set group_x $x
    }
    lappend group [list $iterm $gate]
}
lappend pairs $group
puts "CTS: [llength $macro_pins] SRAM clock pins in [llength $pairs] pairs"

# Feeding nets near a pair: the three nets above each nearby leaf's input net.
proc feeds_near {x y} {
    global leaves macro_leaf_reach dbu
    set nets {}
    foreach leaf $leaves {
        lassign $leaf buffer place
        lassign $place leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $macro_leaf_reach * $dbu} continue
        set net [[$buffer findITerm A] getNet]
        for {set level 0} {$level < 4 && [ungated $net]} {incr level} {
            if {$level > 0} {
                dict set nets [$net getName] $net
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    dict values $nets
}

proc nearest_pin {net x y} {
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        set place [centre [[$iterm getInst] getBBox]]
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $place
        }
    }
    return $best
}

proc pair_arrival {pins} {
    set arrivals [lmap iterm $pins { pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set db [ord::get_db]
set used {}
set index 0
foreach pair $pairs {
    set pins [lmap entry $pair { lindex $entry 0 }]
    set gates [lmap entry $pair { lindex $entry 1 }]
    set xs [lmap iterm $gates { lindex [centre [[$iterm getInst] getBBox]] 0 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gate_bottom [tcl::mathfunc::min {*}[lmap iterm $gates { [[$iterm getInst] getBBox] yMin }]]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] clock_sram_buffer_$index]
    set net [odb::dbNet_create $block clock_sram_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $gates {
        $iterm connect $net
    }
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    set names [lmap iterm $pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]

    set feeds [lmap candidate [feeds_near $x $gate_bottom] { if {[llength [lsearch -all -exact $used [$candidate getName]]] >= 3} continue; set candidate }]
    if {![llength $feeds]} {
        error "CTS: no free register tree net within $macro_leaf_reach um of [lindex $names 0]"
    }
    set best_gap 1e9
    foreach feed $feeds {
        set tap [nearest_pin $feed $x $gate_bottom]
        $buffer setLocation {*}[lmap value $tap { expr {int($value)} }]
        $input connect $feed
        foreach size $sizes {
            $buffer swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set arrival [pair_arrival $pins]
            set gap [expr {abs($arrival - $target)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best [list $feed $size $arrival $tap]
            }
        }
        $input disconnect
    }
    if {$best_gap > $macro_leaf_tolerance} {
        error [format "CTS: the pair of %s comes %.1f ps from its target at best (%.1f ps against %.1f, %s on %s, of %d feeding nets)" \
            [lindex $names 0] $best_gap [lindex $best 2] $target [lindex $best 1] [[lindex $best 0] getName] [llength $feeds]]
    }
    lassign $best feed size arrival tap
    lappend used [$feed getName]
    $buffer setLocation {*}[lmap value $tap { expr {int($value)} }]
    $input connect $feed
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    puts [format "CTS: %s driven through their gates by %s (%s) on %s at (%.1f, %.1f), arrival %.1f ps" [join $names {, }] \
        [$buffer getName] $size [$feed getName] {*}[lmap value $tap { expr {double($value) / $dbu} }] [pair_arrival $pins]]
    incr index
}
global_connect
detailed_placement

# GATED BRANCHES
# Every row gate's output must drive its registers through a tree of its own or directly, never float.
set gated [open $reports/cts_gated_nets.rpt w]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        } else {
            incr sinks
        }
    }
    puts $gated [format "%-50s %-20s buffers %2d direct sinks %3d" [$inst getName] [$net getName] $buffers $sinks]
}
close $gated

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup {*}[expr {[info exists ::env(CTS_REPAIR_OPTIONS)] ? $::env(CTS_REPAIR_OPTIONS) : {}}]
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_worst.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
set worst [worst_slack -max]
puts [format "CTS: slow corner worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" \
    $worst [expr {min(0.0, $worst)}] [total_negative_slack -max]]
report_clock_skew -digits 1
report_clock_latency -digits 1

write_db $build/6_cts.odb
write_def $build/6_cts.def
