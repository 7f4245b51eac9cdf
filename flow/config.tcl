# PLATFORM
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lefs [list $platform/lef/$macro_master.lef]
set site asap7sc7p5t

# Slow corner: LVT and SLVT cells, the RVT buffer that the constraints name as port driver, and the
# SRAM's only (typical) view, which the constraints derate by 10%.
set slow_libs {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend slow_libs $platform/lib/NLDM/$macro_master.lib

# Fast corner for hold: the same Vt flavours at FF, with the SRAM's single view again.
set fast_libs {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    }
}
lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
# The timer keeps one library of a name: read twice, the SRAM view would leave the slow corner without
# its checks. The fast corner reads a copy under another library name, made by the make flow.
lappend fast_libs $::env(BUILD_DIR)/lib/${macro_master}_fast.lib

# CELL CHOICE
# Synthesis and repair use the same cells. Scan flops and clock gates come only from the scan and clock
# steps, and every flop without a scan twin of the same pins is barred: DFFHQx4 (Q only), the
# negative-edge and asynchronous flops, and the latches. RVT is read only for the constraints' port
# driver. The kit also bars its smallest drive strengths (xp and x1p) to ease congestion, and a level
# that needs their area frees them. The HB delay cells are freed for hold repair.
set small_drives {*x1p*_ASAP7* *xp*_ASAP7*}
set dont_use [concat $small_drives {SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}]
set free_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}

# FLOORPLAN
set target_utilization 0.56
set aspect_ratio 0.5
# Outline frozen at RTL freeze: 56% of the first routed design's cells, taps and macros (12,888 um2),
# at 2:1, rounded to a row count of 4 modulo 8. The floorplan no longer sizes the core from synthesis.
set frozen_rows 396
set frozen_sites 3960
# Buffers and sizing that timing-driven placement and repair add, as a share of the cell area after
# the scan swap (6.3% on the first placement of the full RTL). The clock tree and hold buffers are
# not counted yet.
set repair_allowance 0.06

# An SRAM's instance path names its copy by the last index before g_macro, and the macro by the
# index of g_macro.
set macro_path {\[([0-9]+)\][^[]*\.g_macro\[([0-9]+)\]}
# The channel of each pair is the widest in this range that lets the band fill the core's width, on
# the M5 pitch. Whatever is left at the east end is blocked if it is too short for rows with taps.
set macro_channel_min 6.0
set macro_channel_max 8.0
set macro_halo 1.0
set short_row 14.0

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Signal pins as placed in release 1.1 (M4 on the east and west edges, M5 on the north and south).
set frozen_pin_table flow/frozen_pins.txt
# The side rule for a level without a table. The ready pins span the east edge below the macro band,
# this far from its ends.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_column_clearance 0.5
set ready_margin 2.0

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chains 16
set reset_synchronizer {u_reset_sync.*}

# POWER GRID
set rail_width 0.018
set strap_pitch 8.0
set m7_strap_width 0.544
set macro_strap_offset 1.5
set mesh_strap_width 1.6
set v6_cut_pitch 0.078
set mesh_cut_pitch 0.114

# ROUTING
# Signals and clocks stay on M1 to M7. Global routing starts at M2, since M1 holds the cells' pins
# and rails; M8 and M9 carry the power mesh only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# PLACEMENT
set place_density 0.70

# SPARE CELLS
# A unit is named by the prefixes of its register names. About 1.5% of the cells, in clusters of one
# mix, spread over each unit's registers, at least one a unit. Each table copy's predict and write
# path gets two clusters at least and the register port with the counters three, since a late change
# to a mode bit, a register field or the table write lands there, and one register bit with its
# write and read-back takes most of a cluster.
set spare_clusters 40
set spare_units {
    matrix {u_matrix.} 1
    cam {u_cam. load_pipe_ store_pipe_} 1
    lq {u_lq_state. flush_ retire_ disp_ready} 1
    sq {u_sq_state. store_index store_captured} 1
    copy0 {g_copy[0].} 2
    copy1 {g_copy[1].} 2
    copy2 {g_copy[2].} 2
    copy3 {g_copy[3].} 2
    csr {u_csr. u_counters.} 3
    squash {u_squash.} 1
    sweep {u_sweep. u_reset_sync.} 1
}
set spare_mix {
    inv INVx1_ASAP7_75t_L 3
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 3
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    buf BUFx4f_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
# Free space is judged in bins of eight rows, over a window of three by three bins, within five bins of
# the cluster's centre. A window used up to 65% still takes a cluster (5% of a window) and leaves room
# for the repair that follows.
set spare_bin_rows 8
set spare_window 3
set spare_search 5
set spare_max_use 0.65
# An ECO takes a spare within this Manhattan distance of the logic it joins, about 20 ps of wire at SS.
set eco_spare_reach 30.0

# CLOCK TREE
# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree is routed on M5 and above.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# An SRAM pair's clock leaf is fed from a register tree net within this distance, and clock pins closer
# than the pair reach in x share one leaf.
set macro_leaf_reach 40.0
set macro_pair_reach 10.0
# The pair leaves aim this much later than the registers' mean. Aimed at the mean, they came out of
# routing 10 ps ahead of it and set the earliest arrival at SS by 3 ps; aimed 10 ps later, they left the
# SRAM inputs 10 ps more hold to repair, and the delay cells on the shared write data cost 37 ps of setup.
set macro_clock_offset 5.0
# A pair whose best leaf still misses its target by more than this stops the stage: 15 ps off the mean
# would take most of the skew left between the block's 60 to 70 ps and the specification's 80.
set macro_leaf_tolerance 15.0

# HOLD
set hold_margin 5
set hold_buffer_limit 10

# The timing views are written with ideal inputs, so a tile may drive an input from a strong cell at the
# edge and reach the block as early as they state. The stages that repair hold read the constraints with
# each data input's driver kept for setup only. Hold is then repaired for ideal inputs, which arrive
# earlier than driven ones, while setup keeps the driver. The clock port keeps its driver for both.
proc read_flow_constraints {sdc} {
    set ::port_drivers {}
    rename ::set_driving_cell ::flow_set_driving_cell
    proc ::set_driving_cell {args} { lappend ::port_drivers $args }
    set status [catch {read_sdc $sdc} message]
    rename ::set_driving_cell {}
    rename ::flow_set_driving_cell ::set_driving_cell
    if {$status} {
        error $message
    }
    if {![llength $::port_drivers]} {
        error "$sdc drives no port"
    }
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set ::data_port_drivers {}
    foreach driver $::port_drivers {
        set options [lrange $driver 0 end-1]
        if {[lsearch -regexp $options {^-(min|max)$}] >= 0} {
            error "$sdc: a port driver for one side only ($driver)"
        }
        set clocks {}
        set data {}
        foreach port [lindex $driver end] {
            if {[get_full_name $port] in $clock_ports} {
                lappend clocks $port
            } else {
                lappend data $port
            }
        }
        if {[llength $clocks]} {
            set_driving_cell {*}$options $clocks
        }
        if {[llength $data]} {
            set_driving_cell -max {*}$options $data
            lappend ::data_port_drivers [list $options $data]
        }
    }
}

# The data inputs' drivers for hold as well, as sign-off times them.
proc add_early_port_drivers {} {
    foreach driver $::data_port_drivers {
        lassign $driver options data
        set_driving_cell -min {*}$options $data
    }
}

# GLOBAL ROUTE
set layer_adjustments {M2 0.35 M3 0.25 M4 0.15 M5 0.10 M6 0.10 M7 0.10}
set groute_setup_margin 5

# FILL
# Filler must match the implant of its neighbours, so each flavour in use (taps are RVT) brings its own.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}

# LEVEL
# Each level brings its own numbers: the main line its cell choice and placement density, the derivative
# its sizes, outline, pins and spare shares.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mdp"}]
source flow/$level.tcl
