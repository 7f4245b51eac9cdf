source flow/config.tcl

set layout $::env(CHAINS_LAYOUT)
set limit [expr {[info exists ::env(CHAINS_LIMIT)] ? $::env(CHAINS_LIMIT) : 8}]
set power_table [expr {[info exists ::env(CHAINS_POWER)] ? $::env(CHAINS_POWER) : {}}]

# Names that the router gives the cells of its repairs: rebuffering and slew repair, logic rebuilt by
# setup repair, hold delay cells and the port buffers. The tree builder's cells (clkbuf*) are not repair.
set repair_names {^(rebuffer|load_slew|split|wire|place|clone|remap|hold|input|output)[0-9]+$}

# DESIGN
if {![file exists $layout]} {
    puts "CHAINS: FAIL no layout $layout"
    exit 1
}
foreach lib $slow_libs { read_liberty $lib }
if {[file extension $layout] eq ".odb"} {
    set status [catch { read_db $layout } message]
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    set status [catch { read_def $layout } message]
}
set block [ord::get_db_block]
if {$status || $block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "CHAINS: FAIL cannot read $layout: $message"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
    string map {\\ {}} $name
}

proc short {master} {
    regsub {_ASAP7_75t_} [$master getName] {_}
}

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# CELL CENSUS
# Logic cells are standard cells with a signal pin, so that taps, fillers and decaps stay out of the
# share. A repair cell in a chain is a buffer or inverter by its Liberty function, with one input.
set logic_area 0.0
set repair_count 0
set repair_kinds {}
set links {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![llength [signal_pins $inst out]]} continue
    set logic_area [expr {$logic_area + [area $inst]}]
    set name [plain [$inst getName]]
    if {![regexp $repair_names $name -> kind]} continue
    incr repair_count
    dict incr repair_kinds $kind
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL"} {
        puts "CHAINS: FAIL no Liberty cell for $name ([$master getName])"
        exit 1
    }
    set inputs [signal_pins $inst in]
    if {!([$cell is_buffer] || [$cell is_inverter]) || [llength $inputs] != 1} continue
    dict set links $inst [list [[lindex $inputs 0] getNet] [[lindex [signal_pins $inst out] 0] getNet]]
}
if {$repair_count == 0} {
    puts "CHAINS: FAIL no repair cells in $layout"
    exit 1
}
puts [format "CHAINS: %s, %d repair cells (%s), %d of them buffers or inverters, logic cell area %.1f um2" \
    $layout $repair_count [join [lmap {kind count} $repair_kinds { list $kind $count }] {, }] [dict size $links] $logic_area]

# BUFFER TREES
# Each buffer hangs on the one that drives its input, so the repair buffers form trees whose roots are
# driven by ordinary logic, a register or a port. A tree's depth is the longest series of repair
# buffers from its root net to a load, and every cell on a path deeper than the limit is in the chain.
set children {}
set roots {}
dict for {inst nets} $links {
    set driver [[lindex $nets 0] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $links [$driver getInst]]} {
        dict lappend children [$driver getInst] $inst
    } else {
        lappend roots $inst
    }
}

proc below {inst} {
    global children
    expr {[dict exists $children $inst] ? [dict get $children $inst] : {}}
}

# Depth of the deepest path below each cell, counting the cell itself, from the leaves up.
proc depths {root} {
    set order {}
    set stack [list $root]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $inst
        lappend stack {*}[below $inst]
    }
    set depth {}
    foreach inst [lreverse $order] {
        set deepest 0
        foreach child [below $inst] {
            set deepest [expr {max($deepest, [dict get $depth $child])}]
        }
        dict set depth $inst [expr {$deepest + 1}]
    }
    return $depth
}

# Loads other than repair buffers, by name with the bus indices folded, so that 32 rotate registers
# read as one entry. The table copy's index is kept, and synthesized gates go by cell.
proc fold {name} {
    set name [regsub -all {g_copy\[([0-9]+)\]} $name {g_copy<\1>}]
    set name [regsub -all {\[[0-9]+\]} $name {[*]}]
    string map {< [ > ]} $name
}

proc loads {insts} {
    global links
    set found {}
    foreach inst $insts {
        foreach iterm [[lindex [dict get $links $inst] 1] getITerms] {
            if {![$iterm isInputSignal] || [dict exists $links [$iterm getInst]]} continue
            set load [$iterm getInst]
            set name [plain [$load getName]]
            if {[regexp {^_[0-9]+_$} $name]} {
                set name "[short [$load getMaster]] gate"
            }
            dict incr found [fold "$name/[[$iterm getMTerm] getName]"]
        }
        foreach bterm [[lindex [dict get $links $inst] 1] getBTerms] {
            dict incr found "port [fold [$bterm getName]]"
        }
    }
    folded $found
}

proc folded {counts} {
    join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { format "%s x%d" $name $count }] {, }
}

# Registers and ports that the series reaches, through whatever logic follows it.
proc endpoints {root} {
    set found {}
    set output [lindex [signal_pins $root out] 0]
    foreach pin [get_fanout -from [get_pins [$root getName]/[[$output getMTerm] getName]] -endpoints_only -flat] {
        dict incr found [fold [plain [get_full_name $pin]]]
    }
    folded $found
}

# POWER
# Sign-off's table of power by instance, at its own corner and activity, in watts. It must list exactly
# the layout's instances, since a table of an earlier layout can still hold every name of a chain.
set power {}
if {$power_table ne {}} {
    if {![file exists $power_table]} {
        puts "CHAINS: FAIL no power table $power_table"
        exit 1
    }
    set file [open $power_table]
    gets $file header
    if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
        puts "CHAINS: FAIL $power_table does not begin with the columns instance to total_w"
        exit 1
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
            puts "CHAINS: FAIL unread line in $power_table: $line"
            exit 1
        }
        dict set power [lindex $fields 0] [lindex $fields end]
    }
    close $file
    if {[dict size $power] != [llength [$block getInsts]]} {
        puts "CHAINS: FAIL $power_table lists [dict size $power] instances, the layout [llength [$block getInsts]]"
        exit 1
    }
}

proc chain_power {insts} {
    global power power_table
    if {$power_table eq {}} {
        return {}
    }
    set sum 0.0
    foreach inst $insts {
        set name [plain [$inst getName]]
        if {![dict exists $power $name]} {
            puts "CHAINS: FAIL $name is not in $power_table, which is not from this layout"
            exit 1
        }
        set sum [expr {$sum + [dict get $power $name]}]
    }
    return [expr {$sum * 1e6}]
}

# CHAINS
# A tree whose cells over the limit number more than four for each level is a fan-out tree that is
# deep, not a series with side branches, and is counted apart (the scan enable's has about a hundred).
set tree_ratio 4
set chains {}
foreach root $roots {
    set depth [depths $root]
    if {[dict get $depth $root] <= $limit} continue

    set members {}
    set stack [list [list $root 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] inst above
        set stack [lrange $stack 0 end-1]
        if {$above + [dict get $depth $inst] <= $limit} continue
        lappend members $inst
        foreach child [below $inst] {
            lappend stack [list $child [expr {$above + 1}]]
        }
    }
    set spine [list $root]
    while {[llength [below [lindex $spine end]]]} {
        set next {}
        foreach child [below [lindex $spine end]] {
            if {$next eq {} || [dict get $depth $child] > [dict get $depth $next]} {
                set next $child
            }
        }
        lappend spine $next
    }
    lappend chains [list [dict get $depth $root] $root $members $spine [dict size $depth]]
}

set totals {chain {0 0 0.0 0.0} tree {0 0 0.0 0.0}}
set index 0
foreach chain [lsort -integer -decreasing -index 0 $chains] {
    lassign $chain length root members spine tree_size
    set shape [expr {[llength $members] > $tree_ratio * $length ? "tree" : "chain"}]
    set start [lindex [dict get $links $root] 0]
    set driver [$start getFirstOutput]
    if {$driver ne "NULL"} {
        set source "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"
    } elseif {[llength [$start getBTerms]]} {
        set source "port [[lindex [$start getBTerms] 0] getName]"
    } else {
        set source "nothing"
    }
    set kinds {}
    set area 0.0
    foreach inst $members {
        regexp $repair_names [plain [$inst getName]] -> kind
        dict incr kinds $kind
        set area [expr {$area + [area $inst]}]
    }
    set microwatts [chain_power $members]
    lassign [dict get $totals $shape] count cells area_sum power_sum
    dict set totals $shape [list [incr count] [expr {$cells + [llength $members]}] [expr {$area_sum + $area}] \
        [expr {$microwatts eq {} ? 0.0 : $power_sum + $microwatts}]]

    puts [format "CHAIN %d: %s, length %d, %d cells on series over %d of %d in the tree (%s), %.2f um2%s" [incr index] \
        $shape $length [llength $members] $limit $tree_size [join [lmap {kind count} $kinds { list $kind $count }] {, }] \
        $area [expr {$microwatts eq {} ? "" : [format ", %.2f uW" $microwatts]}]]
    puts "  start: net [plain [$start getName]] from $source"
    puts "  series: [join [lmap inst $spine { format %s(%s) [plain [$inst getName]] [short [$inst getMaster]] }] { > }]"
    puts "  last loads: [loads [lrange $spine end end]]"
    puts "  loads: [loads $members]"
    puts "  endpoints: [endpoints $root]"
}

foreach shape {chain tree} {
    lassign [dict get $totals $shape] count cells area microwatts
    puts [format "CHAINS: %ss over %d cells: %d, %d cells, %.2f um2, %.2f%% of the logic cell area%s" $shape $limit \
        $count $cells $area [expr {100.0 * $area / $logic_area}] \
        [expr {$power_table eq {} ? ", power not taken" : [format ", %.1f uW by sign-off's table" $microwatts]}]]
}
