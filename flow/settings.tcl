# Flow settings of kimbolton_qm, by stage

# Design and kit
set design_top kimbolton_qm
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set vt_flavours {R L SL}
set macro_views {
    sram2p_128x64   {views/sram2p_128x64.lef   views/sram2p_128x64.lib}
    sram2pm_128x64  {views/sram2pm_128x64.lef  views/sram2pm_128x64.lib}
    fakeram_256x64  {PLATFORM/lef/fakeram_256x64.lef  PLATFORM/lib/NLDM/fakeram_256x64.lib}
    fakeram_256x128 {PLATFORM/lef/fakeram_256x128.lef PLATFORM/lib/NLDM/fakeram_256x128.lib}
}
# FAx1 is barred because synthesis chains it into ripple adders, which left
# the 34-bit fill accumulator 60 ps short at placement.
set dont_use_cells {FAx1_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL*}

# Constraints, one file per mode (kimbolton_qm_func.sdc and so on)
if {[info exists ::env(SDC_DIR)]} {
    set sdc_dir $::env(SDC_DIR)
} else {
    set sdc_dir constraints
}

# Floorplan
set core_utilization 0.52
set die_aspect 1.2
set core_margin 1.08
set macro_halo 2.0
set min_channel 14.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R
set macro_track_pitch 0.048

# Shares of the core width that the macro columns leave free, west to east.
# The bank channel holds both pipelines and the crossbar, so it gets the
# largest share, and the memory block west of its macros takes the rest.
set region_shares {
    port_strip    0.12
    bank_channel  0.37
    wheel_channel 0.29
}

# Macro columns, west to east: name, the side the pins face, and the
# instances of each master by their place in name order
set macro_columns {
    banks_west east {sram2p_128x64 0 3}
    banks_east west {sram2p_128x64 4 7}
    wheel      west {sram2pm_128x64 0 3}
    memory     west {fakeram_256x128 0 0 fakeram_256x64 0 0}
}

# Pins by side. The south pins stay in the eastern half of the edge.
set pins_west  {enq_* deq_* verdict_*}
set pins_east  {evict_* cpl_*}
set pins_south {paddr* psel penable pwrite pwdata* prdata* pready pslverr
                scan_en scan_in* scan_out* test_mode pclk scan_clk
                rst_core_n rst_mem_n presetn}
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_corner_keep_out 5.0

# Routing. M1 holds the cells' pins and rails, so signals start at M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M5 straps over a macro start half a pitch in, so that none ends part way
# across the macro's M4 supply straps and loses its via
set macro_strap_offset 2.7

# Every third M7 track from the first is kept for the top level's buses.
# A supply strap pair takes the two free tracks of one group, and the pairs
# repeat every 28 groups (5.376 um), close to the M5 and M6 pitch.
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_every 3
set m7_strap_width 0.032
set m7_strap_groups 28

# The grid's M6 to M7 vias need wider cut spacing than pdngen picks
set m7_cut_pitch {0.34 0.08}

# Scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_port scan_en
set scan_chains 16

# Flops that stay plain: the clock controllers' own and the first stage of
# every synchronizer
set scan_plain_cells [list u_occ_core/* u_occ_mem/* {*/stage_q\[0\]*}]

# Placement
set place_density 0.60
