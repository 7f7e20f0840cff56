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
    fakeram_256x64  {views/fakeram_256x64.lef   PLATFORM/lib/NLDM/fakeram_256x64.lib}
    fakeram_256x128 {views/fakeram_256x128.lef  PLATFORM/lib/NLDM/fakeram_256x128.lib}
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
# The outline was fixed at RTL freeze, at 52% utilization of the frozen
# netlist and 1.2:1, so that a later netlist change cannot move it. The core
# is a whole number of rows (587) and sites (3,530).
set die_size {192.780 160.650}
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

# Scan stitching. A flop belongs to the domain whose root its clock pin
# reaches back through buffers, inverters and clock gates.
set scan_domain_roots {
    core u_occ_core/u_out_mux/u_cell
    mem  u_occ_mem/u_out_mux/u_cell
    pclk u_pclk_mux/u_cell
}

# Chains whose first element is a controller's control register, which the
# RTL already wires between scan_in and scan_out: chain, domain, controller
set scan_controller_chains {
    0  core u_occ_core
    15 mem  u_occ_mem
}

# Clock gates whose test enable stays as the RTL ties it: the controllers'
# own gates, which must stay shut or open by scan_en and the pulse logic alone
set scan_gates_kept {u_occ_core/u_scan_gate/u_cell u_occ_core/u_pll_gate/u_cell
                     u_occ_mem/u_scan_gate/u_cell u_occ_mem/u_pll_gate/u_cell}

# Height of the bands in which a chain snakes across its strip, 8 rows
set scan_band_height 2.16

# Timing after placement: every mode at both corners, setup judged at the
# slow one and hold at both
set timing_corners {slow fast}
set corner_tags {slow SS fast FF}
set timing_modes {func shift capture}

# Clock trees. The skew bound leaves room below the specification's 80 ps
# for routing and for the test paths through the controllers.
set cts_max_skew 50
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                 BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Clock pins, each with a buffer of its own at the pin
set cts_clock_ports {clk_core clk_mem pclk scan_clk}
set cts_port_buffer BUFx12f_ASAP7_75t_SL

# Each controller moves to the centroid of the registers of the clock at its
# output, so that its tree starts in the middle of its domain
set cts_controllers {
    u_occ_core clk_core_out
    u_occ_mem  clk_mem_out
}

# Sizes of the wrapper cells on the clock paths
set cts_cell_sizes {
    ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_SL
    OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_SL
}

# Test input of the APB clock mux, off scan_clk while the trees are built
set cts_scan_mux u_pclk_mux/u_cell
set cts_scan_mux_pin B1

# Repair after the tree, in ps. The setup margin is kept in hand for
# routing, which cost about 16 ps of slack at the first global route. The
# hold margin aims at about 12 ps at the fast corner after routing, because
# flat timing at the top level can take 4 to 6 ps of a block's internal
# hold. Detailed routing took up to 8 ps of it at a margin of 16.
set setup_margin 20
set hold_margin 22

# Global routing. Detailed routing starts only from a route without
# overflow and with setup slack no worse than this at every scene, in ps.
set grt_least_setup_slack -20.0

# Fill: plain fillers in every gap of every row, each gap with the filler
# of its neighbours' flavour. Decaps are left out, because they can break
# spacing to wires that are already routed.
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Clock checks: the specification's skew and insertion limits per fast
# domain, and the clock that reaches the domain's registers in each mode
set clock_skew_limit 80
set clock_insertion_limit 350
set clock_domains_by_mode {
    func    {core clk_core_out   mem clk_mem_out}
    shift   {core clk_core_shift mem clk_mem_shift}
    capture {core clk_core_out   mem clk_mem_out}
}

# The specification's ceiling on the SLVT share of the standard cells,
# fill, taps and decaps left out
set slvt_limit 32.0

# Views check: the folder of the views top's constraints
set views_top_dir tests/cases

# A speed grade's settings, by stage, over those above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE).tcl
}
