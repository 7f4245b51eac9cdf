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

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own and clock them early. Their pins are
# taken off before the tree is built and joined to leaves of the register tree afterwards.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "CTS: [llength $macro_pins] SRAM clock pins taken off clk"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]

# LEAVES FOR THE SRAMS
# Each SRAM clock pin gets a leaf buffer of its own, a copy of the nearest register leaf buffer whose
# registers see about the mean arrival, on the same parent net and placed under the pin. One pin
# (25 fF) loads it about as much as a leaf's registers do, so the SRAM is clocked with its neighbours
# and not on a tree of its own.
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

# A leaf behind a row gate is no model: a copy of it would gate the SRAM clock with that row.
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
    lappend leaves [list $buffer [centre [$buffer getBBox]] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set target [expr {$sum / $count}]
puts [format "CTS: %d register leaves, mean register clock arrival %.1f ps" [llength $leaves] $target]

set reach [expr {$macro_leaf_reach * $dbu}]
set index 0
foreach iterm $macro_pins {
    lassign [centre [$iterm getBBox]] x y
    set best {}
    set best_gap 1e9
    foreach leaf $leaves {
        lassign $leaf buffer place mean
        lassign $place leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
        if {abs($mean - $target) < $best_gap} {
            set best_gap [expr {abs($mean - $target)}]
            set best $leaf
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq {}} {
        error "CTS: no register leaf within $macro_leaf_reach um of $pin_name"
    }
    set model [lindex $best 0]
    set parent [[$model findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$model getMaster] clock_sram_buffer_$index]
    set net [odb::dbNet_create $block clock_sram_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_bottom [[[$iterm getInst] getBBox] yMin]
    $buffer setLocation [expr {int($x)}] [expr {$macro_bottom - 2 * [[$model getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "CTS: %s driven by %s, a copy of %s on %s (leaf mean %.1f ps)" $pin_name [$buffer getName] \
        [$model getName] [$parent getName] [lindex $best 2]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each copy is then sized, and may move one level up the tree to its parent's own input net, so that
# its pin's arrival comes closest to the registers' mean. The wire from the parent to a buffer under
# the band otherwise leaves the SRAMs 10 to 30 ps late.
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set db [ord::get_db]
for {set index 0} {$index < [llength $macro_pins]} {incr index} {
    set buffer [$block findInst clock_sram_buffer_$index]
    set iterm [lindex $macro_pins $index]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set input [$buffer findITerm A]
    set parents [list [$input getNet]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[ungated $upper]} {
            lappend parents $upper
        }
    }
    set best_gap 1e9
    foreach parent $parents {
        $input disconnect
        $input connect $parent
        foreach size $sizes {
            $buffer swapMaster [$db findMaster $size]
            set gap [expr {abs([pin_arrival $pin_name] - $target)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best [list $parent $size]
            }
        }
    }
    lassign $best parent size
    $input disconnect
    $input connect $parent
    $buffer swapMaster [$db findMaster $size]
    puts [format "CTS: %s at %.1f ps with %s on %s" $pin_name [pin_arrival $pin_name] $size [$parent getName]]
}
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
