# Kimbolton-QM constraints, scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# Core clock period in ps: 900 MHz, unless a speed grade's constraints set
# core_period before they read this file
if {![info exists core_period]} {
    set core_period 1111
}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# PLL clocks, which keep running during shift and clock the controllers'
# pulse logic
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# Mode
# test_mode is held high for the whole test session
set_case_analysis 1 [get_ports test_mode]

# Shift clocks at the clock muxes
set core_out [get_pins -of_objects [get_cells u_occ_core/u_out_mux/u_cell] -filter "direction == output"]
set mem_out [get_pins -of_objects [get_cells u_occ_mem/u_out_mux/u_cell] -filter "direction == output"]
set apb_mux_out [get_pins -of_objects [get_cells u_pclk_mux/u_cell] -filter "direction == output"]

# scan_clk reaches each domain through its mux. The PLL gates stay shut while
# scan_en is high, so a clock generated from scan_clk at each mux output is
# the domain's only clock in this mode.
create_generated_clock -name clk_core_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational $core_out
set_clock_uncertainty -setup 35 [get_clocks clk_core_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_core_shift]

# Memory domain's shift clock, as above
create_generated_clock -name clk_mem_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational $mem_out
set_clock_uncertainty -setup 35 [get_clocks clk_mem_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_mem_shift]

# APB domain's shift clock, as above
create_generated_clock -name pclk_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational $apb_mux_out
set_clock_uncertainty -setup 35 [get_clocks pclk_shift]
set_clock_uncertainty -hold 8 [get_clocks pclk_shift]

source [file join $constraints_dir kimbolton_qm_common.sdc]

# Port budgets, from the mean arrival of each domain's shift clock
source /opt/signoff/sdc.tcl

# West and east ports
set core_edge [at_mean_arrival clk_core_shift]
set core_in [get_ports {enq_valid enq_desc[*] deq_valid deq_event[*]}]
set core_out_ports [get_ports {enq_ready verdict_valid verdict_data[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out_ports
set_output_delay {*}$core_edge -min 0 $core_out_ports

set mem_edge [at_mean_arrival clk_mem_shift]
set mem_in [get_ports {evict_ready cpl_valid cpl_data[*]}]
set mem_out_ports [get_ports {evict_valid evict_cmd[*]}]
set_input_delay {*}$mem_edge -max 4000 $mem_in
set_input_delay {*}$mem_edge -min 0 $mem_in
set_output_delay {*}$mem_edge -max 4000 $mem_out_ports
set_output_delay {*}$mem_edge -min 0 $mem_out_ports

# South, APB
set apb_edge [at_mean_arrival pclk_shift]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# South, scan
set scan_edge [at_mean_arrival scan_clk]
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -max 4000 $scan_in_ports
set_input_delay {*}$scan_edge -min 0 $scan_in_ports
set_output_delay {*}$scan_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# A reset also forces enq_ready and evict_valid low as it asserts. Through
# the bypass that is a path from the reset ports to the outputs, whose shift
# budget of 4 ns is longer than a core period, so we bound it by one scan
# period instead.
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to [all_outputs]
