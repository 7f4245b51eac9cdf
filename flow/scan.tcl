source flow/config.tcl
set build $::env(BUILD_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Each flop is replaced by the scan flop of the same drive and Vt, under the same name. D, CLK and QN keep
# their nets, SE joins the scan enable now, and SI is wired when the chains are stitched after global
# placement. The database refuses a plain master swap between cells of different pins.
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
    error "SCAN: no net $scan_enable"
}

proc swap_to_twin {inst twin} {
    global block
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$location
    $inst setOrient $orient
    return $inst
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_twins {
        if {![string match ${plain}_* $name]} continue
        set twin [$db findMaster [string map [list $plain $scan] $name]]
        if {$twin eq "NULL"} {
            error "SCAN: [$inst getName] ($name) has no scan twin"
        }
        set inst [swap_to_twin $inst $twin]
        [$inst findITerm SE] connect $enable
        incr swapped
        break
    }
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "SCAN: flops without a scan twin: [lrange $left 0 9]"
}
puts "SCAN: $swapped flops swapped to scan flops"

write_db $build/3_scan.odb
