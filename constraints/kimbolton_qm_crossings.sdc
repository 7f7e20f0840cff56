# Crossings between the domains, functional and capture modes

set core_out [get_clocks clk_core_out]
set mem_out [get_clocks clk_mem_out]
set apb [get_clocks $apb_clock]

# Core and memory clocks
# The request FIFO's Gray pointers and words and the engine's slot records
# cross here. We bound them by one core period, so the pointer bits arrive
# within a cycle of either clock, and drop hold, which a crossing cannot meet.
set_max_delay $core_period -ignore_clock_latency -from $core_out -to $mem_out
set_max_delay $core_period -ignore_clock_latency -from $mem_out -to $core_out
set_false_path -hold -from $core_out -to $mem_out
set_false_path -hold -from $mem_out -to $core_out

# APB and core clocks
# The register set goes to the core shadows and the status snapshots come
# back, each behind a synchronized handshake. Same bound as above.
set_max_delay $core_period -ignore_clock_latency -from $apb -to $core_out
set_max_delay $core_period -ignore_clock_latency -from $core_out -to $apb
set_false_path -hold -from $apb -to $core_out
set_false_path -hold -from $core_out -to $apb

# APB and memory clocks
# Token settings go to the engine and its counters come back, as above. The
# bound is one memory period, the shorter of the two.
set_max_delay 1250 -ignore_clock_latency -from $apb -to $mem_out
set_max_delay 1250 -ignore_clock_latency -from $mem_out -to $apb
set_false_path -hold -from $apb -to $mem_out
set_false_path -hold -from $mem_out -to $apb

# Scan ports on the domain clocks
set scan_domains [get_clocks {clk_core_out clk_mem_out}]
if {$apb_clock ne "scan_clk"} {
    set scan_domains [get_clocks [list clk_core_out clk_mem_out $apb_clock]]
}
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Outside shift the chains hold still, but scan_in still reaches the first
# flop of each chain and the last flop drives scan_out. Those paths cross
# between scan_clk and the domain clocks, so we bound them by one scan period,
# which leaves them the same time as in shift, and drop hold.
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to $scan_domains
set_max_delay 10000 -ignore_clock_latency -from $scan_domains -to $scan_outputs
set_false_path -hold -from $scan_inputs -to $scan_domains
set_false_path -hold -from $scan_domains -to $scan_outputs
