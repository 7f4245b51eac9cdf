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
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_line {label} {
    format "ECO: %s, slow corner setup %.1f ps (TNS %.1f), fast corner hold %.1f ps (TNS %.1f)" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

# START
# Every cell's place, orientation and master, fill and taps included. None of them may change.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "ECO: [dict size $start_cells] cells in the start layout"

# REGISTERS AND NETS OF THE START
# Registers are found by their RTL names, which keep a suffix from synthesis. Scan flops have only QN,
# so every register is read through its complement.
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string equal -length [string length "$name\$"] "$name\$" $plain]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [inst_point $inst] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

set request [register u_csr.request]
set write [register u_csr.write]
set address0 [register {u_csr.address[0]}]
set address1 [register {u_csr.address[1]}]
set write_data2 [register {u_csr.write_data[2]}]
set read_data2 [register {u_csr.read_data[2]}]
set hits [list [register {u_squash.squash_hit[0]}] [register {u_squash.squash_hit[1]}]]

# The block's reset is the complement of the synchronizer's second stage, so its QN, and the repair
# buffers behind it carry the same value. The new gate takes the leaf of that tree nearest to it. A
# net that also reaches a port (the scan output of the chain that ends on the synchronizer) is left
# alone.
set reset_nets {}
set frontier [list [pin_net [register {u_reset_sync.sample[1]}] QN]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {![llength [$net getBTerms]]} {
        lappend reset_nets $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}
puts "ECO: the block's reset reaches its loads through [llength $reset_nets] nets"

# SPARES
# A spare is free while every input is on its cluster's tie net and its outputs are open. Each gate
# takes the nearest free spare of its kind within reach of the point that its logic gathers around.
# An inverter may be a NAND2 or NOR2 with both inputs joined. With no spare within reach the stage
# stops: the change then needs new cells in the base layers, which a metal-only ECO cannot give.
proc free_spare {inst} {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tielo $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        switch -- [$mterm getIoType] {
            OUTPUT {
                if {$net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
                    return 0
                }
            }
            INPUT {
                if {[$mterm getName] in {CLK SE SI}} continue
                if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set taken {}
proc nearest_spare {tag point} {
    global block taken dbu eco_spare_reach
    lassign $point px py
    set best NULL
    set best_distance [expr {$eco_spare_reach * $dbu}]
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\[a-z0-9\]+_\[0-9\]+_${tag}_\[0-9\]+\$" [$inst getName]]} continue
        if {[dict exists $taken [$inst getName]] || ![free_spare $inst]} continue
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc take_spare {tag point} {
    global taken eco_spare_reach
    set kinds [list $tag]
    if {$tag eq "inv"} {
        lappend kinds nand2 nor2
    }
    foreach kind $kinds {
        set inst [nearest_spare $kind $point]
        if {$inst ne "NULL"} {
            dict set taken [$inst getName] 1
            return [list $inst $kind]
        }
    }
    global dbu
    lassign $point px py
    error [format "ECO: no free spare %s within %.0f um of (%.1f, %.1f) um" $tag $eco_spare_reach \
        [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}

# REWIRING
# Each pin leaves its old net and joins its new one. Nets that gain or lose a pin are routed again.
set touched {}
# Spare gates are kept from repair by do-not-touch, which the database also holds
# against rewiring, so it is lifted for the move and set again.
proc wire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched [$net getName] 1
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
        error "ECO: net eco_$name exists"
    }
    return $net
}

proc gate {tag point name inputs} {
    global mapping
    lassign [take_spare $tag $point] inst kind
    if {$kind ne $tag} {
        set inputs [list A [lindex $inputs 1] B [lindex $inputs 1]]
    }
    set net [new_net $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            wire $inst [[$iterm getMTerm] getName] $net
        }
    }
    foreach {pin source} $inputs {
        wire $inst $pin $source
    }
    lappend mapping [list $name [$inst getName] [[$inst getMaster] getName]]
    return $net
}

global_route -start_incremental
set mapping {}

# CTRL.TRAIN_OFF
# next = write to CTRL ? write_data[2] : train_off, cleared by reset. The CTRL write strobe is rebuilt
# from the request, write and address registers, since synthesis merged the old one into the two CTRL
# bits' own logic.
set csr_point [mean_point [list $request $write $address0 $address1 $write_data2 $read_data2]]
set flop [lindex [take_spare flop $csr_point] 0]
set train_off_n [pin_net $flop QN]
lappend mapping [list train_off [$flop getName] [[$flop getMaster] getName]]

set ctrl_selected_n [gate nand2 $csr_point ctrl_selected_n [list A [pin_net $address1 QN] B [pin_net $address0 QN]]]
set ctrl_read [gate nor2 $csr_point ctrl_read [list A [pin_net $request QN] B $ctrl_selected_n]]
set ctrl_read_n [gate inv $csr_point ctrl_read_n [list A $ctrl_read]]
set ctrl_write [gate nor2 $csr_point ctrl_write [list A $ctrl_read_n B [pin_net $write QN]]]
set ctrl_write_n [gate inv $csr_point ctrl_write_n [list A $ctrl_write]]
set train_off_next [gate aoi22 $csr_point train_off_next [list A1 $ctrl_write A2 [pin_net $write_data2 QN] B1 $ctrl_write_n B2 $train_off_n]]
set train_off_next_n [gate inv $csr_point train_off_next_n [list A $train_off_next]]

set flop_point [inst_point $flop]
set best {}
set best_distance Inf
foreach net $reset_nets {
    set driver [$net getFirstOutput]
    lassign [inst_point [$driver getInst]] x y
    set distance [expr {abs($x - [lindex $flop_point 0]) + abs($y - [lindex $flop_point 1])}]
    if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
    }
}
set train_off_d [gate nor2 $csr_point train_off_d [list A $best B $train_off_next_n]]
wire $flop D $train_off_d

# READ-BACK
# read_data[2] takes train_off's next value while CTRL is read or written; the old function of the bit
# stays as the third input.
set read_old [pin_net $read_data2 D]
set read_n [gate aoi21 $csr_point read_data2_n [list A1 $ctrl_read A2 $train_off_d B $read_old]]
set read_new [gate inv $csr_point read_data2 [list A $read_n]]
wire $read_data2 D $read_new

# TRAINING
# Each store pipe's squash_hit is seen as its complement by the training logic, which now reads
# (hit AND NOT train_off) inverted. The scan path stays on the register's own output: an SI pin, or a
# hold buffer that leads only to SI pins.
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc training_loads {hit} {
    set loads {}
    foreach iterm [[pin_net $hit QN] getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set hit_loads {}
foreach hit $hits {
    foreach iterm [training_loads $hit] {
        lappend hit_loads [$iterm getInst]
    }
}
set train_point [mean_point $hit_loads]
set train_off [gate inv $train_point train_off [list A $train_off_n]]
set pipe 0
foreach hit $hits {
    set hit_n [pin_net $hit QN]
    set loads [training_loads $hit]
    set gated [gate nor2 $train_point train_hit$pipe [list A $hit_n B $train_off]]
    set gated_n [gate inv $train_point train_hit${pipe}_n [list A $gated]]
    foreach iterm $loads {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $gated_n
    }
    puts "ECO: squash_hit\[$pipe\] reaches [llength $loads] training loads through the gate"
    incr pipe
}

set file [open $reports/${eco_stage}_spares.txt w]
foreach entry $mapping {
    puts $file [lindex $entry 1]
}
close $file
foreach entry $mapping {
    lassign $entry function spare master
    lassign [inst_point [$block findInst $spare]] x y
    puts [format "ECO: %-18s %-26s %-22s at (%.2f, %.2f) um" $function $spare $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTE
# Only the nets that gained or lost a pin lose their wires. The router may still rewire neighbours to
# clear its violations.
set count 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr count
}
puts "ECO: $count nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $reports/${eco_stage}_drc.rpt \
    {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
set file [open $reports/${eco_stage}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO: $violations router violations"
global_connect
write_db $build/$eco_stage.odb
write_def $build/$eco_stage.def

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_stage.spef
read_spef $build/$eco_stage.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_new_ends.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_*] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_new_hold_ends.rpt
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${eco_stage}_new_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_*] -group_path_count 3 -digits 1 > $reports/${eco_stage}_new_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/${eco_stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_electrical.rpt
proc path_slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
    if {![llength $paths]} {
        error "ECO: no $delay path for $args"
    }
    get_property [lindex $paths 0] slack
}
set new_setup [path_slack max slow -through [get_nets eco_*]]
set new_hold [path_slack min fast -through [get_nets eco_*]]
puts [format "ECO: new paths, slow corner setup %.1f ps, fast corner hold %.1f ps" $new_setup $new_hold]
foreach {label selection} [list \
    "train_off flop D" [list -to [sta::find_pin "[$flop getName]/D"]] \
    "read_data[2] D" [list -to [sta::find_pin "[$read_data2 getName]/D"]] \
    "training through train_off" [list -through [get_nets eco_train_off]] \
    "training through squash_hit" [list -through [get_nets {eco_train_hit0_n eco_train_hit1_n}]] \
    "from train_off flop" [list -from [sta::find_pin "[$flop getName]/CLK"]]] {
    puts [format "ECO: %-28s setup %.1f ps at SS, hold %.1f ps at FF" $label \
        [path_slack max slow {*}$selection] [path_slack min fast {*}$selection]]
}
puts [timing_line "final"]

# CELLS
# The change is in metal and vias alone: no cell is added, removed, moved, turned or given another
# master.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
        continue
    }
    if {[dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend changed "$name changed"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    lappend changed "$name removed"
}
puts "ECO: [llength $mapping] spare cells used, [llength $changed] cells added, removed, moved or resized"
if {[llength $changed]} {
    error "ECO: not a metal-only change: [lrange $changed 0 4]"
}

# Timing repair may use spare cells alone, so a miss here stops the stage for a change of plan.
if {$violations || $new_setup < 0 || $new_hold < 0 || [worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    error "ECO: $violations router violations, or a new path or the layout misses timing"
}
