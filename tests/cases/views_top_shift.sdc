# Views top, scan shift mode: the block's own clocks and port budgets at the
# top's ports. block_edge(GROUP,max|min) is the clock arrival at the block's
# reference register that each budget counts from, as the flat run of the
# block measured it.

# Core period in ps, unless a speed grade's copy sets it
if {![info exists core_period]} {
    set core_period 1111
}

# Clocks. scan_clk reaches every domain through its mux in this mode, so
# every budget counts from it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

set_propagated_clock [all_clocks]

# Mode
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads, as the block's own
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation, as in the functional mode's top
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Controllers, scan side to PLL side, bounded as in the block. At the top
# every domain clock is its master, so these also bound the port paths that
# the model carries from one domain to another.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_mem}]

# Reset inputs, bounded by one core period as in the block
set reset_ports [get_ports {rst_core_n rst_mem_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# West and east ports
foreach {group ports} [list enq_in {enq_valid enq_desc[*]} deq_in {deq_valid deq_event[*]} \
        evict_ready {evict_ready} cpl_in {cpl_valid cpl_data[*]}] {
    set_input_delay -clock scan_clk -max [expr {4000 + $block_edge($group,max)}] [get_ports $ports]
    set_input_delay -clock scan_clk -min [expr {0 + $block_edge($group,min)}] [get_ports $ports]
}
foreach {group ports} [list enq_ready {enq_ready} verdict_out {verdict_valid verdict_data[*]} \
        evict_out {evict_valid evict_cmd[*]}] {
    set_output_delay -clock scan_clk -max [expr {4000 - $block_edge($group,max)}] [get_ports $ports]
    set_output_delay -clock scan_clk -min [expr {0 - $block_edge($group,min)}] [get_ports $ports]
}

# South, APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock scan_clk -max [expr {4000 + $block_edge(apb_in,max)}] $apb_in
set_input_delay -clock scan_clk -min [expr {0 + $block_edge(apb_in,min)}] $apb_in
set_output_delay -clock scan_clk -max [expr {4000 - $block_edge(apb_out,max)}] $apb_out
set_output_delay -clock scan_clk -min [expr {0 - $block_edge(apb_out,min)}] $apb_out

# South, scan
set_input_delay -clock scan_clk -max [expr {4000 + $block_edge(scan_en,max)}] [get_ports scan_en]
set_input_delay -clock scan_clk -min [expr {0 + $block_edge(scan_en,min)}] [get_ports scan_en]
set_input_delay -clock scan_clk -max [expr {4000 + $block_edge(scan_in,max)}] [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min [expr {0 + $block_edge(scan_in,min)}] [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max [expr {4000 - $block_edge(scan_out,max)}] [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min [expr {0 - $block_edge(scan_out,min)}] [get_ports {scan_out[*]}]

# A reset also forces enq_ready and evict_valid low through the bypass, which
# the block bounds by one scan period
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to [all_outputs]
