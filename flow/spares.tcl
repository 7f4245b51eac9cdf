# Sourced by flow/place.tcl between global placement and scan stitching, with its block and settings.

# UNIT REGIONS
# A unit is found by the names of its registers, which synthesis keeps. Its share of the clusters
# follows its share of the registers, with a floor for units where late changes are most likely.
proc register_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unit_flops {}
set flop_total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [register_name $inst]
    foreach {unit patterns minimum} $spare_units {
        set hit 0
        foreach prefix $patterns {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            dict lappend unit_flops $unit [inst_centre $inst]
            incr flop_total
            break
        }
    }
}

set unit_clusters {}
foreach {unit patterns minimum} $spare_units {
    if {![dict exists $unit_flops $unit]} {
        error "SPARES: no register matches unit $unit ($patterns)"
    }
    set count [llength [dict get $unit_flops $unit]]
    set share [expr {max($minimum, round($spare_clusters * double($count) / $flop_total))}]
    dict set unit_clusters $unit $share
}

# CLUSTER CENTRES
# A few rounds of k-means over the unit's registers, started from points far apart.
proc cluster_centres {points count} {
    set points [lsort -integer -index 0 $points]
    set centres [list [lindex $points [expr {[llength $points] / 2}]]]
    while {[llength $centres] < $count} {
        set far {}
        set far_distance -1
        foreach point $points {
            lassign $point x y
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, double($x - $cx) ** 2 + double($y - $cy) ** 2)}]
            }
            if {$nearest > $far_distance} {
                set far $point
                set far_distance $nearest
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 8} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n} {
                lset centres $k [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
            }
        }
    }
    return $centres
}

# FREE SPACE
# Cell area after global placement in bins of rows, macros and placement blockages counted as full. A
# cluster goes to the window nearest its centre that leaves room for legalization.
set core [$block getCoreArea]
set spare_row [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {$spare_row * $spare_bin_rows}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
set bin_rows [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
set used [lrepeat [expr {$columns * $bin_rows}] 0.0]
set blocked [lrepeat [expr {$columns * $bin_rows}] 0]

proc add_area {box full} {
    global core bin columns bin_rows used blocked
    set x0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set x1 [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)}]
    set y0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set y1 [expr {min($bin_rows - 1, ([$box yMax] - [$core yMin]) / $bin)}]
    set bin_area [expr {double($bin) * $bin}]
    for {set by $y0} {$by <= $y1} {incr by} {
        for {set bx $x0} {$bx <= $x1} {incr bx} {
            set index [expr {$by * $columns + $bx}]
            if {$full} {
                lset used $index 1.0
                lset blocked $index 1
                continue
            }
            set left [expr {max([$box xMin], [$core xMin] + $bx * $bin)}]
            set right [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin)}]
            set bottom [expr {max([$box yMin], [$core yMin] + $by * $bin)}]
            set top [expr {min([$box yMax], [$core yMin] + ($by + 1) * $bin)}]
            if {$right > $left && $top > $bottom} {
                lset used $index [expr {[lindex $used $index] + double($right - $left) * ($top - $bottom) / $bin_area}]
            }
        }
    }
}

foreach inst [$block getInsts] {
    add_area [$inst getBBox] [[$inst getMaster] isBlock]
}
foreach blockage [$block getBlockages] {
    add_area [$blockage getBBox] 1
}

# A window that touches a macro, a blockage or the core's edge takes no cluster.
proc window_use {x y} {
    global core bin columns bin_rows used blocked spare_window
    set half [expr {$spare_window / 2}]
    set cx [expr {($x - [$core xMin]) / $bin}]
    set cy [expr {($y - [$core yMin]) / $bin}]
    if {$cx - $half < 0 || $cy - $half < 0 || $cx + $half >= $columns || $cy + $half >= $bin_rows} {
        return Inf
    }
    set sum 0.0
    for {set by [expr {$cy - $half}]} {$by <= $cy + $half} {incr by} {
        for {set bx [expr {$cx - $half}]} {$bx <= $cx + $half} {incr bx} {
            set index [expr {$by * $columns + $bx}]
            if {[lindex $blocked $index]} {
                return Inf
            }
            set sum [expr {$sum + min(1.0, [lindex $used $index])}]
        }
    }
    return [expr {$sum / (2 * $half + 1) ** 2}]
}

# Clusters keep apart by the width of a window.
set taken {}
proc crowded {x y} {
    global taken bin spare_window
    foreach spot $taken {
        lassign $spot tx ty
        if {abs($x - $tx) < $spare_window * $bin && abs($y - $ty) < $spare_window * $bin} {
            return 1
        }
    }
    return 0
}

# The nearest window within reach that is used no more than the limit. Where the unit's edge leaves
# none, the reach doubles once; a cluster with no window then stops the stage.
proc free_spot {centre} {
    global bin spare_search spare_max_use
    lassign $centre x0 y0
    set least Inf
    set crowded_windows 0
    foreach reach [list $spare_search [expr {2 * $spare_search}]] {
        set best {}
        set best_distance Inf
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                set x [expr {$x0 + $dx * $bin}]
                set y [expr {$y0 + $dy * $bin}]
                set use [window_use $x $y]
                if {[crowded $x $y]} {
                    if {$use <= $spare_max_use} { incr crowded_windows }
                    continue
                }
                set least [expr {min($least, $use)}]
                if {$use > $spare_max_use} continue
                set distance [expr {abs($dx) + abs($dy)}]
                if {$distance < $best_distance} {
                    set best [list $x $y $use]
                    set best_distance $distance
                }
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
    error [format "SPARES: no window used at most %d%% within %d bins of %s; the least used free window is at %.0f%%, and %d windows under the limit are next to other clusters" \
        [expr {round(100 * $spare_max_use)}] [expr {2 * $spare_search}] $centre [expr {100 * $least}] $crowded_windows]
}

# CLUSTERS
# Every input of a spare gate and the D pin of a spare flop are tied low by the cluster's own tie
# cell, and the outputs stay open. The gates and ties are kept from repair and sizing. Their nets are
# left free, because the routers pass over a net that may not be touched. The flops are left free
# too, because the tree builder stops on a flop it may not touch: they take the clock net now and the
# scan enable, and join the chains at stitching like every other flop.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [$block findNet $scan_enable]
set db [ord::get_db]
set made 0
set made_area 0
foreach {unit patterns minimum} $spare_units {
    set centres [cluster_centres [dict get $unit_flops $unit] [dict get $unit_clusters $unit]]
    set index 0
    foreach centre $centres {
        lassign [free_spot $centre] x y use
        lappend taken [list $x $y]
        set prefix spare_${unit}_$index
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tielo]
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            }
        }
        $tie setDoNotTouch 1
        set cells [list $tie]
        foreach {tag master count} $spare_mix {
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${tag}_$k]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    switch [$mterm getName] {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $enable_net }
                        SI { }
                        default { $iterm connect $tie_net }
                    }
                }
                if {![[$inst getMaster] isSequential]} {
                    $inst setDoNotTouch 1
                }
                lappend cells $inst
            }
        }

        # Two rows of cells around the chosen point; legalization finds their sites.
        set half [expr {([llength $cells] + 1) / 2}]
        set offset 0
        set position 0
        foreach inst $cells {
            set row [expr {$position < $half ? 0 : 1}]
            if {$position == $half} {
                set offset 0
            }
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$x + $offset - $bin / 2}] [expr {$y + ($row - 1) * $spare_row}]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + $width}]
            incr position
            incr made
            set made_area [expr {$made_area + double($width) * [[$inst getMaster] getHeight]}]
        }
        set dbu [$block getDbUnitsPerMicron]
        puts [format "SPARES: %s at (%.1f, %.1f) um, window %.0f%% used, %d cells" $prefix \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {100 * $use}] [llength $cells]]
        incr index
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "SPARES: %d cells in %d clusters, %.1f um2" $made [tcl::mathop::+ {*}[dict values $unit_clusters]] \
    [expr {$made_area / double($dbu) / $dbu}]]
