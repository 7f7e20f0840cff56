# Port budgets of functional and capture modes, from the mean clock arrival
# at each domain's registers

source /opt/signoff/sdc.tcl

# West, enqueue
set core_edge [at_mean_arrival clk_core_out]
set enqueue_in [get_ports {enq_valid enq_desc[*]}]
set_input_delay {*}$core_edge -max 500 $enqueue_in
set_input_delay {*}$core_edge -min 0 $enqueue_in
set_output_delay {*}$core_edge -max 500 [get_ports enq_ready]
set_output_delay {*}$core_edge -min 0 [get_ports enq_ready]

# West, dequeue
set dequeue_in [get_ports {deq_valid deq_event[*]}]
set_input_delay {*}$core_edge -max 450 $dequeue_in
set_input_delay {*}$core_edge -min 0 $dequeue_in

# West, verdict
set verdict_out [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_edge -max 560 $verdict_out
set_output_delay {*}$core_edge -min 0 $verdict_out

# East, eviction commands
set mem_edge [at_mean_arrival clk_mem_out]
set command_out [get_ports {evict_valid evict_cmd[*]}]
set_output_delay {*}$mem_edge -max 500 $command_out
set_output_delay {*}$mem_edge -min 0 $command_out
set_input_delay {*}$mem_edge -max 500 [get_ports evict_ready]
set_input_delay {*}$mem_edge -min 0 [get_ports evict_ready]

# East, completions
set completion_in [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$mem_edge -max 550 $completion_in
set_input_delay {*}$mem_edge -min 0 $completion_in

# South, APB
set apb_edge [at_mean_arrival $apb_clock]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# South, scan chains
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]
