source flow/config.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/4_pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $free_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SRAM CLOCK GATES
# Each SRAM clock pin has a gate of its own. The four gates of a pair go to the mouth of the pair's
# channel, in the rows just under the band, so that each gated net is a few microns long and the four
# share one leaf of the tree. Legalization spreads them from there.
proc macro_gates {} {
    global block
    set gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "PLACE: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
            }
            lappend gates [list [$driver getInst] $iterm]
        }
    }
    return $gates
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates_by_x [lsort -integer -index 0 [lmap gate [macro_gates] {
    lassign $gate inst iterm
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] $inst [[$iterm getInst] getBBox]
}]]
set pair_x {}
set pair {}
set placed 0
foreach entry [concat $gates_by_x [list {1e12 NULL NULL}]] {
    lassign $entry x inst macro_box
    if {[llength $pair] && $x - $pair_x > $macro_pair_reach * $dbu} {
        set centre [expr {round([tcl::mathop::+ {*}[lmap gate $pair { lindex $gate 0 }]] / double([llength $pair]))}]
        set slot 0
        foreach gate $pair {
            lassign $gate gate_x gate_inst gate_macro
            set width [[$gate_inst getMaster] getWidth]
            set column [expr {$slot % 2 ? 0 : -1}]
            set row [expr {1 + $slot / 2}]
            set y [expr {[$gate_macro yMin] - round($macro_halo * $dbu) - $row * $row_height}]
            $gate_inst setLocation [expr {$centre + $column * $width}] $y
            $gate_inst setPlacementStatus PLACED
            incr slot
            incr placed
        }
        set pair {}
    }
    if {$inst eq "NULL"} break
    if {![llength $pair]} {
        set pair_x $x
    }
    lappend pair [list $x $inst $macro_box]
}
puts "PLACE: $placed SRAM clock gates moved under their pairs"

# SPARE CELLS
source flow/spares.tcl

# SCAN STITCHING
# The flops are cut into as many vertical strips as there are chains, with equal counts, and the strips
# go to the chains in the west-to-east order of their scan_in pins. Each chain runs north up the west
# half of its strip and back south down the east half, so that it starts and ends near the south edge.
# The two reset synchronizer stages stay together in their own order, so that no chain ends on the first.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "SCAN: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set synchronizer {}
set nodes {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $reset_synchronizer [string map {\\ {}} [$inst getName]]]} {
        lappend synchronizer $inst
        continue
    }
    lappend nodes [list {*}[centre $inst] [list $inst]]
}
if {[llength $synchronizer]} {
    set synchronizer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizer]
    lappend nodes [list {*}[centre [lindex $synchronizer 0]] $synchronizer]
}

set inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend inputs [list $chain [$box xMin]]
}
set inputs [lsort -integer -index 1 $inputs]

set nodes [lsort -integer -index 0 $nodes]
set count [llength $nodes]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
    set chain [lindex $inputs $strip 0]
    set first [expr {$strip * $count / $scan_chains}]
    set last [expr {($strip + 1) * $count / $scan_chains - 1}]
    set members [lrange $nodes $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach node $order {
        foreach inst [lindex $node 2] {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[incr length]"]
                $output connect $previous
            } else {
                incr length
            }
        }
    }

    # The RTL ties scan_out low; the tie cell goes once the port is moved to the end of the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous
    puts "SCAN: chain $chain holds $length flops"
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# GUARDS
# Every supply pin is on its net, and every endpoint that the timer calls unconstrained still has a
# finite slack (the synchronizer's first stage is bounded by set_max_delay alone).
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "PLACE: [llength $floating] supply pins unconnected, such as [lrange $floating 0 4]"
}

check_setup -verbose > $reports/place_check_setup.rpt
set file [open $reports/place_check_setup.rpt]
set unconstrained {}
foreach line [split [read $file] \n] {
    if {[regexp {^  (\S+/\S+)$} $line -> name] && [get_property [sta::find_pin $name] slack_max] > 1e29} {
        lappend unconstrained $name
    }
}
close $file
if {[llength $unconstrained]} {
    error "PLACE: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# SLOW-CORNER TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_worst.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/place_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
set worst [worst_slack -max]
puts [format "PLACE: slow corner worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" \
    $worst [expr {min(0.0, $worst)}] [total_negative_slack -max]]
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog -remove_cells $tap_master $build/5_place.v

# FUNCTIONAL NETLIST
# A copy without the scan outputs, which the RTL ties low, for the equivalence check in functional mode,
# and without the spare cells, which the RTL does not hold. A spare gate drives nothing, and a spare flop
# only the SI pin of the next flop on its chain, which takes the spare's own SI net instead.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set chain_in NULL
    set chain_out NULL
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set chain_in [[$inst findITerm SI] getNet]
        set chain_out [[$inst findITerm QN] getNet]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$chain_out ne "NULL" && $chain_in ne "NULL"} {
        foreach iterm [$chain_out getITerms] {
            $iterm disconnect
            $iterm connect $chain_in
        }
        foreach bterm [$chain_out getBTerms] {
            $bterm disconnect
            $bterm connect $chain_in
        }
        odb::dbNet_destroy $chain_out
    }
}
write_verilog -remove_cells $tap_master $build/5_place_func.v
