# Views top, functional mode: the block's own clocks and port budgets at
# the top's ports. block_edge(GROUP,max|min) is the clock arrival at the
# block's reference register that each budget counts from, as the flat run
# of the block measured it.

# Core period in ps, unless a speed grade's copy sets it
if {![info exists core_period]} {
    set core_period 1111
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_propagated_clock [all_clocks]

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads, as the block's own
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation. The model's clock-to-output arcs are written without
# the block's derates, so they take these like any cell's. Its setup and hold
# arcs already hold them, so no check derate is set.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Controllers, scan side to PLL side, bounded as in the block. At the top
# every domain clock is its master, so these and the crossings below also
# bound the port paths that the model carries from one domain to another.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_mem}]

# Crossings between the domains
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mem]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_mem}]
set_false_path -hold -from [get_clocks {clk_core clk_mem}] -to [get_clocks pclk]

# Reset inputs, bounded by one core period as in the block
set reset_ports [get_ports {rst_core_n rst_mem_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# West, enqueue
set enqueue_in [get_ports {enq_valid enq_desc[*]}]
set_input_delay -clock clk_core -max [expr {500 + $block_edge(enq_in,max)}] $enqueue_in
set_input_delay -clock clk_core -min [expr {0 + $block_edge(enq_in,min)}] $enqueue_in
set_output_delay -clock clk_core -max [expr {500 - $block_edge(enq_ready,max)}] [get_ports enq_ready]
set_output_delay -clock clk_core -min [expr {0 - $block_edge(enq_ready,min)}] [get_ports enq_ready]

# West, dequeue
set dequeue_in [get_ports {deq_valid deq_event[*]}]
set_input_delay -clock clk_core -max [expr {450 + $block_edge(deq_in,max)}] $dequeue_in
set_input_delay -clock clk_core -min [expr {0 + $block_edge(deq_in,min)}] $dequeue_in

# West, verdict
set verdict_out [get_ports {verdict_valid verdict_data[*]}]
set_output_delay -clock clk_core -max [expr {560 - $block_edge(verdict_out,max)}] $verdict_out
set_output_delay -clock clk_core -min [expr {0 - $block_edge(verdict_out,min)}] $verdict_out

# East, eviction commands
set command_out [get_ports {evict_valid evict_cmd[*]}]
set_output_delay -clock clk_mem -max [expr {500 - $block_edge(evict_out,max)}] $command_out
set_output_delay -clock clk_mem -min [expr {0 - $block_edge(evict_out,min)}] $command_out
set_input_delay -clock clk_mem -max [expr {500 + $block_edge(evict_ready,max)}] [get_ports evict_ready]
set_input_delay -clock clk_mem -min [expr {0 + $block_edge(evict_ready,min)}] [get_ports evict_ready]

# East, completions
set completion_in [get_ports {cpl_valid cpl_data[*]}]
set_input_delay -clock clk_mem -max [expr {550 + $block_edge(cpl_in,max)}] $completion_in
set_input_delay -clock clk_mem -min [expr {0 + $block_edge(cpl_in,min)}] $completion_in

# South, APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk -max [expr {4000 + $block_edge(apb_in,max)}] $apb_in
set_input_delay -clock pclk -min [expr {0 + $block_edge(apb_in,min)}] $apb_in
set_output_delay -clock pclk -max [expr {4000 - $block_edge(apb_out,max)}] $apb_out
set_output_delay -clock pclk -min [expr {0 - $block_edge(apb_out,min)}] $apb_out

# South, scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk -max [expr {4000 + $block_edge(scan_in,max)}] $scan_inputs
set_input_delay -clock scan_clk -min [expr {0 + $block_edge(scan_in,min)}] $scan_inputs
set_output_delay -clock scan_clk -max [expr {4000 - $block_edge(scan_out,max)}] $scan_outputs
set_output_delay -clock scan_clk -min [expr {0 - $block_edge(scan_out,min)}] $scan_outputs

# Outside shift the scan ports cross to the domain clocks, which the block
# bounds by one scan period without hold
set scan_domains [get_clocks {clk_core clk_mem pclk}]
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to $scan_domains
set_max_delay 10000 -ignore_clock_latency -from $scan_domains -to $scan_outputs
set_false_path -hold -from $scan_inputs -to $scan_domains
set_false_path -hold -from $scan_domains -to $scan_outputs
