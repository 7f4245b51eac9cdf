source flow/config.tcl

set hold_share_max $::env(HOLD_SHARE_MAX)
set slvt_share_max $::env(SLVT_SHARE_MAX)
set utilization_max $::env(UTILIZATION_MAX)
set aspect_target $::env(ASPECT_TARGET)

# The router names the buffers of hold repair hold<N>. Every HB delay cell counts as well, whichever
# step placed it, so that a delay cell used as a plain buffer is never left out of the share.
set hold_names {hold[0-9]*}
set hold_masters {HB*}
set physical_masters {TAPCELL* FILLER* DECAP*}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {![file exists $::env(SHARES_DEF)]} {
    puts "FAIL input: no layout $::env(SHARES_DEF)"
    exit 1
}
read_def $::env(SHARES_DEF)
if {[info exists ::env(SHARES_EDIT)]} {
    source $::env(SHARES_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

# CELL CENSUS
# Logic cells are standard cells with a signal pin, so that taps, fillers and decaps weigh in neither
# share. Utilization counts taps but not fillers or decaps, which only fill what is left.
set logic_count 0
set logic_area 0.0
set slvt_count 0
set hold_count 0
set hold_named 0
set hold_area 0.0
set placed_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
        set placed_area [expr {$placed_area + [area $master]}]
        if {[string match spare_* [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + [area $master]}]
        }
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            set signal 1
            break
        }
    }
    if {!$signal || [matches $physical_masters $name]} continue

    # Spare cells serve no function until an ECO wires them, so neither share counts them.
    if {[string match spare_* [$inst getName]]} continue
    incr logic_count
    set logic_area [expr {$logic_area + [area $master]}]
    if {[string match *_SL $name]} {
        incr slvt_count
    }
    set named [matches $hold_names [$inst getName]]
    if {$named || [matches $hold_masters $name]} {
        incr hold_count
        incr hold_named $named
        set hold_area [expr {$hold_area + [area $master]}]
    }
}
if {$logic_count == 0} {
    puts "FAIL input: no standard cells in $::env(SHARES_DEF)"
    exit 1
}

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $logic_area}]
verdict hold_buffers [expr {$hold_share < $hold_share_max}] \
    [format "%d cells (%d named by hold repair, %d other HB delay cells), %.1f um2 = %.2f%% of %.1f um2 of standard cells without spares (limit %s%%)" \
        $hold_count $hold_named [expr {$hold_count - $hold_named}] $hold_area $hold_share $logic_area $hold_share_max]

# THRESHOLD VOLTAGE
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
verdict slvt [expr {$slvt_share <= $slvt_share_max}] \
    [format "%d of %d standard cells without spares = %.2f%% (limit %s%%)" $slvt_count $logic_count $slvt_share $slvt_share_max]

# UTILIZATION
# The core is the die. The database's core box covers only the rows under the macro band, so the die
# is taken instead. Spare cells count, as they hold their room in the outline.
set core [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
set without_spares [expr {100.0 * ($placed_area - $spare_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_max && $unplaced == 0}] \
    [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2 = %.2f%% (limit %s%%), %d unplaced; %.2f%% without the %d spare cells (%.1f um2)" \
        $placed_area $macro_area $core_area $utilization $utilization_max $unplaced \
        $without_spares $spare_count $spare_area]

# OUTLINE
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect_target) <= 0.005 * $aspect_target}] \
    [format "die %.3f x %.3f um, ratio %.4f (target %s:1 within 0.5%%)" $width $height $ratio $aspect_target]

# PIN SIDES
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides {disp_ north csr_ north ldp_ west stp_ west rdy_ east squash_ south ret_ south scan_ south clk south rst_n south}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set want ""
    dict for {prefix where} $sides {
        if {[string match $prefix* $name]} {
            set want $where
            break
        }
    }
    if {$want eq ""} {
        lappend wrong "$name has no side"
    } elseif {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name has no pin shape"
    } elseif {[side $bterm] ne $want} {
        lappend wrong "$name on [side $bterm], not $want"
    }
}
verdict pins [expr {![llength $wrong] && $count > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [join [lrange $wrong 0 7] {; }]" : "$count ports on their sides"}]

if {$failures} {
    puts "check_shares: $failures figures out of limits"
    exit 1
}
puts "check_shares: all figures within limits"
