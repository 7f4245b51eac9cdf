# Every scan flop is swapped to the four-drive one and every single-stage inverter to the eight-drive
# one, in their places. That adds about 0.09 um2 a flop and 0.1 um2 an inverter, some five points
# of utilization. The share check must refuse the outline.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFHx[123]_(ASAP7_75t_.*)$} $name -> flavour]} {
        $inst swapMaster [$db findMaster SDFHx4_$flavour]
    } elseif {[regexp {^INVx(1|p33|p67)_(ASAP7_75t_.*)$} $name -> size flavour]} {
        $inst swapMaster [$db findMaster INVx8_$flavour]
    }
}
