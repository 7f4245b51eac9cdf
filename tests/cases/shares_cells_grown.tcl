# Every single-drive inverter is swapped to the eight-drive one in its place, which adds about
# 0.1 um2 a cell and takes utilization some four points up. The share check must refuse the outline.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match INVx1_ASAP7_75t_* $name]} continue
    $inst swapMaster [$db findMaster [string map {INVx1_ INVx8_} $name]]
}
