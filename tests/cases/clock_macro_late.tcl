# A delay cell goes in front of the read clock of one macro of copy 0, so that it is clocked well after
# every flop. The clock check must refuse the skew.
set block [ord::get_db_block]
set macro [$block findInst {g_copy\[0\].u_table.g_macro\[0\].u_sram.u_ram}]
set sink [$macro findITerm rclk]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set box [$sink getBBox]
set net [$sink getNet]
$sink disconnect
for {set stage 0} {$stage < 1} {incr stage} {
    set cell [odb::dbInst_create $block $delay clock_late_$stage]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_late_net_$stage]
    [$cell findITerm Y] connect $net
}
$sink connect $net
