source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

proc plain {name} {
    string map {\\ {}} $name
}

# OUTLINE
# The floorplan makes the core the whole die, in a 2:1 ratio within half a percent. The rows end
# under the macro band, so their extent only has to lie inside the die.
set rows [$block getCoreArea]
set ratio [expr {$die_width / $die_height}]
set inside [expr {[$rows xMin] >= [$die xMin] && [$rows yMin] >= [$die yMin] && [$rows xMax] <= [$die xMax] && [$rows yMax] <= [$die yMax]}]
verdict outline [expr {abs($ratio - 2.0) <= 0.01 && $inside}] \
    [format "%.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]

# UTILIZATION
# Cells, taps, spare cells and macros over the core, at most the target: the outline was sized for it,
# and the placed and the routed design must both fit.
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {100.0 * $cell_area / ($die_width * $die_height)}]
verdict utilization [expr {$utilization <= 100 * $target_utilization && $unplaced == 0}] \
    [format "%.2f%% (limit %.1f%%), %d unplaced" $utilization [expr {100 * $target_utilization}] $unplaced]

# MACROS
# Eight mirrored pairs flush with the north edge: the west macro of a pair has its pins on its east
# edge (R180 or MY), the east one on its west edge (MX or R0), the channel between them is 6 to 8 um,
# and the backs of neighbouring pairs abut. Copy s holds pairs 2s and 2s+1, slot 0 at the west.
set pins_east {R180 MY}
set mirror {R180 MX MX R180 MY R0 R0 MY}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set problems {}
if {[llength $macros] != 16} {
    lappend problems "[llength $macros] macros"
}
set channels {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set box [$inst getBBox]
    set name [plain [$inst getName]]
    if {[$box yMax] != [$die yMax]} {
        lappend problems "$name not flush north"
    }
    if {![regexp $macro_path $name -> copy index] || $copy != $i / 4} {
        lappend problems "$name in the place of copy [expr {$i / 4}]"
    }
    if {$i % 2 == 0} {
        set east [lindex $macros [expr {$i + 1}]]
        set west_orient [$inst getOrient]
        set east_orient [$east getOrient]
        if {$west_orient ni $pins_east || [dict get $mirror $west_orient] ne $east_orient} {
            lappend problems "$name $west_orient and its pair $east_orient"
        }
        set gap [um [expr {[[$east getBBox] xMin] - [$box xMax]}]]
        if {$gap < 6.0 || $gap > 8.0} {
            lappend problems "channel of [format %.2f $gap] um after $name"
        }
        lappend channels [list [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]]
    } elseif {$i + 1 < [llength $macros] && [[[lindex $macros [expr {$i + 1}]] getBBox] xMin] != [$box xMax]} {
        lappend problems "$name does not abut the next pair"
    }
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "16 macros in 8 mirrored pairs, flush north"}]

# KEEP-OUTS
# Every channel, and an end of the band narrower than the shortest row with taps, lies under a hard
# placement blockage, and no cell stands there.
set band_west [[[lindex $macros 0] getBBox] xMin]
set band_east [[[lindex $macros end] getBBox] xMax]
set band_bottom [[[lindex $macros 0] getBBox] yMin]
foreach {x0 x1} [list [$die xMin] $band_west $band_east [$die xMax]] {
    if {$x1 > $x0 && [um [expr {$x1 - $x0}]] < $short_row} {
        lappend channels [list $x0 $band_bottom $x1 [$die yMax]]
    }
}
proc covered {area} {
    global block
    lassign $area x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}
set open {}
foreach area $channels {
    if {![covered $area]} {
        lappend open [lmap value $area { format %.2f [um $value] }]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $channels {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend open "cell [plain [$inst getName]]"
        }
    }
}
verdict keepouts [expr {![llength $open]}] [expr {[llength $open] ? [join [lrange $open 0 9] {; }] : "[llength $channels] areas blocked and empty"}]

# PINS
# Each prefix keeps to its side; the dispatch fields of slot s lie over copy s, the ready vector runs
# north to south in index order, and clk is within 5% of the width from the middle of the south edge.
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides {disp_ north csr_ north ldp_ west stp_ west rdy_ east squash_ south ret_ south scan_ south rst_n south clk south}
set wrong {}
set ready {}
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(disp_[a-z_]+)\[} [$bterm getName] -> field]} {
        dict incr widths $field
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set want ""
    dict for {prefix where} $sides {
        if {[string match $prefix* $name]} {
            set want $where
            break
        }
    }
    if {$want ne "" && [side $bterm] ne $want} {
        lappend wrong "$name on [side $bterm], not $want"
    }
    if {[regexp {^disp_(ld_valid|ld_pc|ld_lq|ld_sq|st_valid|st_sq)\[([0-9]+)\]$} $name -> field bit]} {
        set width [expr {[dict get $widths disp_$field] / 4}]
        set slot [expr {$bit / $width}]
        set first [[[lindex $macros [expr {4 * $slot}]] getBBox] xMin]
        set last [[[lindex $macros [expr {4 * $slot + 3}]] getBBox] xMax]
        if {[$box xMin] < $first || [$box xMax] > $last} {
            lappend wrong "$name not over copy $slot"
        }
    }
    if {[regexp {^rdy_vec\[([0-9]+)\]$} $name -> index]} {
        lappend ready [list $index [$box yMin]]
    }
    if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx]} {
        lappend wrong "clk [format %.1f [um [$box xMin]]] um from the west, not at the middle"
    }
}
set ready [lsort -integer -index 0 $ready]
for {set i 1} {$i < [llength $ready]} {incr i} {
    if {[lindex $ready $i 1] >= [lindex $ready [expr {$i - 1}] 1]} {
        lappend wrong "rdy_vec\[[lindex $ready $i 0]\] not south of rdy_vec\[[lindex $ready [expr {$i - 1}] 0]\]"
    }
}
verdict pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : "[llength [$block getBTerms]] ports on their sides"}]

# SCAN CHAINS
# From scan_in[i], each net leads to the SI pin of the next scan flop, through buffers that repair may
# have put in, until it reaches scan_out[i]. Every flop lies on exactly one chain, its SE pin traces
# back to scan_en, and the reset synchronizer's second stage follows its first.
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}
proc fanout_nets {inst} {
    set nets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
    }
    return $nets
}
proc through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[repeater $inst]} {
                lappend nets {*}[fanout_nets $inst]
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                lappend nets {*}[fanout_nets $inst]
            }
        }
    }
    return 0
}
proc driver_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set flops {}
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getId] 0
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [driver_port $enable] ne $scan_enable} {
            lappend loose "[plain [$inst getName]] SE"
        }
    }
}
set broken {}
set lengths {}
set adjacent 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    unset -nocomplain previous
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {$net ne "NULL"} {
        if {[reaches_port $net "scan_out\[$chain\]"]} break
        set next [through_buffers $net]
        if {[llength $next] != 1} {
            lappend broken "chain $chain breaks after $length flops ([llength $next] SI loads)"
            set net NULL
            break
        }
        set inst [lindex $next 0]
        if {![dict exists $flops [$inst getId]] || [dict get $flops [$inst getId]]} {
            lappend broken "chain $chain meets [plain [$inst getName]] twice"
            set net NULL
            break
        }
        dict set flops [$inst getId] 1
        if {[info exists previous] && [string match $reset_synchronizer [plain [$previous getName]]] && \
                [string match $reset_synchronizer [plain [$inst getName]]]} {
            incr adjacent
        }
        set previous $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL" && ![llength [lsearch -all $broken "chain $chain *"]]} {
        lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set stages 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $reset_synchronizer [plain [$inst getName]]]} {
        incr stages
    }
}
if {$stages != 2 || $adjacent != 1} {
    lappend broken "$stages synchronizer stages, $adjacent of them in chain order"
}
set missing [llength [lsearch -all [dict values $flops] 0]]
if {$missing} {
    lappend broken "$missing scan flops on no chain"
}
verdict scan [expr {![llength $broken] && ![llength $loose]}] \
    [expr {[llength $broken] || [llength $loose] ? [join [concat [lrange $broken 0 9] [lrange $loose 0 4]] {; }] : "$scan_chains chains of $lengths flops"}]

# ROUTING LAYERS
# The flow routes signals and clocks on M1 to M7 at most, ports stand on those layers, and the power
# mesh is on M8 and M9.
set tech [[ord::get_db] getTech]
proc level {name} {
    global tech
    [$tech findLayer $name] getRoutingLevel
}
set top [level $top_signal_layer]
set issues {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[level $low] < [level M1] || [level $high] > [level M7]} {
        lappend issues "routing layers $range"
    }
}
if {$top_signal_layer ne "M7"} {
    lappend issues "top signal layer $top_signal_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend issues "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set mesh {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set mesh [[$box getTechLayer] getName] 1
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $mesh $layer]} {
        lappend issues "no power straps on $layer"
    }
}
verdict layers [expr {![llength $issues]}] [expr {[llength $issues] ? [join [lrange $issues 0 9] {; }] : "signals $signal_layers, clocks $clock_layers, mesh on M8 and M9"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
