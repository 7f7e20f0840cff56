# Constraints shared by every mode

# Clocks are propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drivers and loads
# The abstract's timing views are written with abstract_views set, because a
# driver on the clock ports would be counted into every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two-port views and the kit's 256-word RAMs have a typical view only,
# so their delays get twice the derate of the cells.
foreach macro {sram2p_128x64 sram2pm_128x64 fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Reset inputs
set reset_ports [get_ports {rst_core_n rst_mem_n presetn}]

# The resets assert asynchronously and release through synchronizers, and in
# test mode they pass the bypass straight to the synchronous resets. We bound
# them by one core period, the time a synchronized reset has to reach its
# domain, and drop removal and hold, which an asynchronous edge cannot meet.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Controllers, scan side to PLL side
# Each controller samples scan_en through a latch on scan_clk into a
# synchronizer on its PLL clock, and reads the pulse count of its control
# register, which holds while the PLL clock runs. We bound both by one PLL
# period and drop hold, which a crossing cannot meet.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_mem}]
