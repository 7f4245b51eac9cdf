# Every third LVT logic cell is swapped to its SLVT twin, which puts the SLVT share over its limit, and
# rdy_vec[0] is moved to the west edge. The share check must refuse both.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [string match {TAP*} $name]} continue
    set twin [$db findMaster [string map {_75t_L _75t_SL} $name]]
    if {$twin ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $twin
    }
}
place_pin -pin_name {rdy_vec[0]} -layer M4 -location {0.0 50.0} -force_to_die_boundary
