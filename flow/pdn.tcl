source flow/config.tcl
set build $::env(BUILD_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/3_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, and straps on M7, M8 and M9 with VDD and VSS alternating every half
# pitch. The rails climb to the M7 straps by via stacks of two columns, which take few of the vertical
# tracks in between. A full M8 strap would cut every rail under it from M9, so M8 meets only M7 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width} [list M7 $m7_strap_width M8 $mesh_strap_width M9 $mesh_strap_width] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$strap_pitch / 2 - $width}] \
        -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $mesh_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# MACRO GRID
# Each SRAM gets its own pair of M7 straps, placed from the macro's edge, over the M4 supply bars that
# run across it. The mesh's M8 straps cross them above. A core strap that fell on a macro's edge
# would leave it unconnected.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M7 -width $m7_strap_width -spacing [expr {$strap_pitch / 2 - $m7_strap_width}] \
    -pitch $strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M7} -max_rows 1 -cut_pitch $v6_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $mesh_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
