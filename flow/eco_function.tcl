source flow/config.tcl
set build $::env(BUILD_DIR)
set eco_stage 11_$::env(ECO_NAME)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

proc timing_line {label} {
    format "ECO: %s, slow corner setup %.1f ps (TNS %.1f), fast corner hold %.1f ps (TNS %.1f)" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

proc cell_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Extracted wires are read back from SPEF, as in the patch stage of the flow.
proc extract_and_time {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$eco_stage.spef
    read_spef $build/$eco_stage.spef
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    return $count
}

proc save {} {
    global build
    lock_start_cells 0
    hold_untouched_nets 0
    write_db $build/$eco_stage.odb
    write_def $build/$eco_stage.def
    hold_untouched_nets 1
    lock_start_cells 1
}

# Every 1.0 cell keeps its place. It is locked through the whole stage, since repair legalizes the
# buffers it adds and moved 69 unlocked 1.0 cells by a site, and gets its own status back only while
# the database is written.
proc lock_start_cells {locked} {
    global block frozen_cells
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]]} {
            $inst setPlacementStatus [expr {$locked ? "LOCKED" : [dict get $frozen_cells [$inst getName]]}]
        }
    }
}

proc legalize_new_cells {} {
    detailed_placement
}

proc start_cells_moved {label} {
    global block start_places
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 1] ne [lrange [$inst getLocation] 0 1]} {
            incr count
        }
    }
    puts "ECO: after $label, $count start cells away from their places"
}

# Setup is repaired to 20 ps, since the release 1.1 counters' adders sat within a few gates of the
# period, and a patch round runs while it is under 10 ps.
set setup_margin 20
set setup_floor 10

# START
# Fill is taken out and put back at the end. Every other cell of the start is recorded.
remove_fillers
set frozen_cells {}
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [$inst getPlacementStatus]
}
set start_places [cell_places]

# Clock arrivals at SS of every clock buffer output in the 1.0 layout, from its own parasitics, for the
# choice of leaves below.
read_spef -corner slow [file rootname $::env(ECO_START)].spef
set leaf_arrivals {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaf_arrivals [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 3 [[$driver getInst] getName]/[[$driver getMTerm] getName] }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set leaf_arrivals [$net getName] $late
    }
}
puts "ECO: clock arrivals read at [dict size $leaf_arrivals] clock buffers"
puts "ECO: start [dict size $frozen_cells] cells without fill from $::env(ECO_START)"
lock_start_cells 1
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
        dict set start_nets [$net getName] 1
    }
}

# Repair works only on the nets that the ECO touched and on the nets it makes. The other 1.0 nets are
# kept from buffering: their timing is the signed-off one, and repair with a hold margin of 10 ps
# once added over 1,000 buffers to 1.0 paths that met the flow's 5 ps.
proc hold_untouched_nets {held} {
    global block start_nets touched eco_nets
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $start_nets $name] && ![dict exists $touched $name] && ![dict exists $eco_nets $name]} {
            $net setDoNotTouch $held
            incr count
        }
    }
    return $count
}
global_route -start_incremental

# PATCH
# The patch from scripts/eco_cones.py removes the cells that the new logic leaves without loads, adds
# the changed cones and the new flops, and moves the changed sinks onto the new nets.
set touched {}
set eco_nets {}
set new_cells {}
set new_flops {}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc patch_net {name} {
    global block touched
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    dict set touched [$net getName] 1
    return $net
}

proc patch_inst {name master} {
    global db block new_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    lappend new_cells $inst
    return $inst
}

proc eco_remove {name} {
    global block touched
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

proc eco_cell {name master connections} {
    set inst [patch_inst $name $master]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

proc eco_flop {name master connections} {
    global new_flops scan_enable
    set inst [patch_inst $name $master]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_flops $inst
}

proc eco_connect {name pin net} {
    global block touched
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name to reconnect"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [patch_net $net]
}

source $build/eco_patch.tcl

set emptied 0
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO: patch adds [llength $new_cells] cells ([llength $new_flops] flops), $emptied nets left empty and removed"

# Repair may buffer the 1.0 nets and size new cells, but never sizes or removes a 1.0 cell.
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the weighted mean of the pins it connects to, new cells included, which a
# few rounds settle. A net weighs 1/(pins - 1), so that the scan enable and wide nets pull little.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set position {}
foreach inst $new_cells {
    set box [$block getCoreArea]
    dict set position [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq $scan_enable} continue
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$pins < 2} continue
            set share [expr {1.0 / ($pins - 1)}]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $position [$other_inst getName]]} {
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [pin_point $other] x y
                }
                set sum_x [expr {$sum_x + $share * $x}]
                set sum_y [expr {$sum_y + $share * $y}]
                set weight [expr {$weight + $share}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + $share * ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + $share * ([$box yMin] + [$box yMax]) / 2.0}]
                set weight [expr {$weight + $share}]
            }
        }
        if {$weight > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize_new_cells
start_cells_moved legalized

set moved 0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set box [$inst getBBox]
    set moved [expr {max($moved, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
}
puts "ECO: new cells legalized, largest move from the wanted place [format %.1f [expr {$moved / 1000.0}]] um"

# CLOCK
# A new flop joins a register leaf of the tree: a net from a clock buffer that clocks flops only. A leaf
# takes at most six new flops (about 3 ps at SS). Of the leaves within reach, the one whose arrival at
# SS in the 1.0 layout lies nearest the mean of all leaves is taken, with 1 ps charged for each um of
# distance. The nearest leaves put 35 ps between two bits of one counter; the latest leaves within reach
# made the new flops the latest of the block and the skew 83.7 ps at SS; at 0.5 ps a um and four flops
# a leaf, two flops went to a leaf 79 um away and arrived 20 ps after it (skew 79.4 ps).
set leaf_reach 20000
set distance_weight 0.001

# A leaf behind a row clock gate is no leaf for a new flop: its clock would stop with that row. Such a
# leaf arrives later than the free ones, so the choice by arrival took gated leaves for 53 new flops.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match *BUF* $master] && ![string match *INV* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match *BUF* [$driver_master getName]]} continue
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set flops_only 0
            break
        }
    }
    if {$flops_only && [ungated $net]} {
        if {![dict exists $leaf_arrivals [$net getName]]} {
            error "ECO: no clock arrival at the driver of [$net getName]"
        }
        dict set leaves [$net getName] [list $net {*}[pin_point $driver] 0 [dict get $leaf_arrivals [$net getName]]]
    }
}
set arrival_sum 0.0
dict for {name leaf} $leaves {
    set arrival_sum [expr {$arrival_sum + [lindex $leaf 4]}]
}
set arrival_target [expr {$arrival_sum / [dict size $leaves]}]
puts "ECO: [dict size $leaves] register leaves, mean arrival at SS [format %.1f $arrival_target] ps"
foreach flop $new_flops {
    lassign [pin_point [$flop findITerm CLK]] x y
    set best ""
    set best_cost 1e12
    for {set reach $leaf_reach} {$best eq ""} {set reach [expr {$reach * 2}]} {
        if {$reach > 400000} {
            error "ECO: no clock leaf left for [$flop getName]"
        }
        dict for {name leaf} $leaves {
            lassign $leaf net leaf_x leaf_y added arrival
            if {$added >= 6} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set cost [expr {abs($arrival - $arrival_target) + $distance_weight * $distance}]
            if {$distance <= $reach && $cost < $best_cost} {
                set best $name
                set best_cost $cost
                set best_distance $distance
            }
        }
    }
    lassign [dict get $leaves $best] net leaf_x leaf_y added arrival
    [$flop findITerm CLK] connect $net
    dict set leaves $best [list $net $leaf_x $leaf_y [incr added] $arrival]
    dict set touched [$net getName] 1
    puts "ECO: [$flop getName] on clock leaf $best, [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer, [format %.1f $arrival] ps"
}

# SCAN ENABLE
# A new flop takes the scan enable from the net of the nearest 1.0 flop, a leaf of the enable's buffer
# tree, and a leaf takes at most four. On the port's own net, the 84 new pins gave it 1.4 ns of slew.
set enables {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lappend enables [list {*}[pin_point [$inst findITerm SE]] $net]
}
set enable_loads {}
foreach flop $new_flops {
    lassign [pin_point [$flop findITerm SE]] x y
    set best ""
    set best_distance 1e12
    foreach item $enables {
        lassign $item enable_x enable_y net
        set name [$net getName]
        if {[dict exists $enable_loads $name] && [dict get $enable_loads $name] >= 4} continue
        set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no scan enable net left for [$flop getName]"
    }
    [$flop findITerm SE] connect $best
    dict incr enable_loads [$best getName]
    dict set touched [$best getName] 1
}
puts "ECO: scan enable of the new flops from [dict size $enable_loads] nets of the enable tree"

# SCAN
# The chains are traced from their scan_in ports through the SI pins, across the buffers and inverter
# pairs that repair put on the links. The new flops, sorted west to east,
# are cut into one group a chain, and the chains, sorted by the mean x of their flops, take the groups in
# that order. The shortest chains take the larger groups, so the chains stay within one flop of each
# other. A group goes into its chain between the two flops nearest its centre, never next to a port.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match *BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_flops $output]
            }
        }
    }
    return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [next_flops $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "ECO: chain $chain forks after [llength $flops] flops"
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [lindex [pin_point [$flop findITerm CLK]] 0]}]
    }
    lappend chains [list $chain [expr {$sum / [llength $flops]}] $flops]
}
set chains [lsort -real -index 1 $chains]

set total [llength $new_flops]
foreach entry $chains {
    incr total [llength [lindex $entry 2]]
}
proc west_first {a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
proc south_first {a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}
set sorted_flops [lsort -command west_first $new_flops]
set lengths [lsort -integer -index 1 [lmap entry $chains {list [lindex $entry 0] [llength [lindex $entry 2]]}]]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set target {}
foreach item [lreverse $lengths] {
    lassign $item chain length
    set want [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    dict set target $chain [expr {$want - $length}]
}

set next_flop 0
foreach entry $chains {
    lassign $entry chain mean flops
    set count [dict get $target $chain]
    if {$count < 0} {
        error "ECO: chain $chain is already longer than the balanced length"
    }
    if {$count == 0} continue
    set group [lrange $sorted_flops $next_flop [expr {$next_flop + $count - 1}]]
    incr next_flop $count
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $group {
        lassign [pin_point [$flop findITerm CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set group [lsort -command south_first $group]

    # Insert between flops k and k+1 where they pass nearest the group.
    set best -1
    set best_distance 1e12
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
        lassign [pin_point [[lindex $flops $k] findITerm QN]] x1 y1
        lassign [pin_point [[lindex $flops [expr {$k + 1}]] findITerm SI]] x2 y2
        set distance [expr {abs(($x1 + $x2) / 2 - $centre_x) + abs(($y1 + $y2) / 2 - $centre_y)}]
        if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
        }
    }
    set after [lindex $flops [expr {$best + 1}]]
    set si [$after findITerm SI]
    set feed [$si getNet]
    dict set touched [$feed getName] 1
    $after setDoNotTouch 0
    $si disconnect
    foreach flop $group {
        [$flop findITerm SI] connect $feed
        set feed [[$flop findITerm QN] getNet]
    }
    $si connect $feed
    $after setDoNotTouch 1
    dict set touched [$feed getName] 1
    puts "ECO: chain $chain takes $count new flops after its flop [expr {$best + 1}] of [llength $flops], [format %.1f [expr {$best_distance / 1000.0}]] um from their centre"
}
if {$next_flop != [llength $new_flops]} {
    error "ECO: $next_flop of [llength $new_flops] new flops stitched"
}

# FIRST ROUTE
# Global and detailed routes for every net on a pin that changed, then repair in rounds on extracted
# wires, as in the patch stage.
proc route_touched {label} {
    global block reference_places touched eco_nets reports top_signal_layer
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $reference_places $name] && [dict get $reference_places $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $touched] {
        set net [find_net $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr count
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: $label, $count nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
        -output_drc $reports/${eco_stage}_drc_$label.rpt \
        {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
    set file [open $reports/${eco_stage}_drc_$label.rpt]
    puts "ECO: $label, [regexp -all -line {^violation type:} [read $file]] router violations"
    close $file
    set eco_nets [dict merge $eco_nets $touched]
    set touched {}
}

# Before the first route, slew, load and setup are repaired on the nets the ECO touched, with wires
# estimated from placement. The other 1.0 nets are held, since estimated from global routes the whole
# 1.0 design read 519 ps short of setup, against +136 ps once routed and extracted. Without the setup
# repair here, the release 1.1 counters' adders came out of the first route 285 ps short, and the round that
# mended them routed another 380 nets.
set reference_places $start_places
puts "ECO: [hold_untouched_nets 1] untouched 1.0 nets kept from repair"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 200
legalize_new_cells
start_cells_moved "first repair"
route_touched first
start_cells_moved "detailed route"
filler_placement $fill_masters
global_connect
save

# PATCH ROUNDS
# As in the patch stage of the flow: a round runs while the routed design misses setup at the slow
# corner, hold under the flow's margin at the fast one, or a slew or load limit.
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
    extract_and_time
    set electrical [electrical_misses $reports/${eco_stage}_electrical_$round.rpt]
    puts "[timing_line "round $round, routed"], $electrical slew and load misses"
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${eco_stage}_worst_$round.rpt
    report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_ends_$round.rpt
    report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_hold_$round.rpt
    if {[worst_slack -max -corner slow] >= $setup_floor && [worst_slack -min -corner fast] >= $hold_margin && $electrical == 0} break
    if {$round == $rounds} {
        puts "ECO: misses left after [expr {$rounds - 1}] rounds"
        break
    }
    remove_fillers
    set reference_places [cell_places]
    global_route -start_incremental
    if {[worst_slack -max -corner slow] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_limit
    repair_design
    start_cells_moved "repair $round"
    legalize_new_cells
    route_touched round_$round
    start_cells_moved "route $round"
    filler_placement $fill_masters
    global_connect
    check_placement
    save
}

# REPORTS
# A 1.0 cell that moved or changed master fails the stage, after the database is written.
set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        if {![string match FILLER* $name]} {
            incr added
        }
        continue
    }
    lassign [dict get $start_places $name] x y master
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
puts "ECO: $added cells added, [llength $moved] cells of the start moved, [llength $resized] resized"
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/${eco_stage}_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/${eco_stage}_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_hold.rpt
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 10 -digits 1 > $reports/${eco_stage}_new_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_*] -group_path_count 10 -digits 1 > $reports/${eco_stage}_new_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_electrical.rpt
report_design_area > $reports/${eco_stage}_area.rpt
puts [timing_line "final"]
if {[llength $moved] || [llength $resized]} {
    error "ECO: start cells moved ([lrange $moved 0 4]) or resized ([lrange $resized 0 4])"
}
