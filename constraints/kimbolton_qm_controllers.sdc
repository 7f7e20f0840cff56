# Clocks at the clock controllers' outputs, functional and capture modes

set core_out [get_pins -of_objects [get_cells u_occ_core/u_out_mux/u_cell] -filter "direction == output"]
set mem_out [get_pins -of_objects [get_cells u_occ_mem/u_out_mux/u_cell] -filter "direction == output"]

# The generated clocks carry their master's name, so that the master's limits
# bind them, and each domain's port budgets count from its own clock.
create_generated_clock -name clk_core_out -source [get_ports clk_core] -master_clock clk_core -combinational $core_out
set_clock_uncertainty -setup 35 [get_clocks clk_core_out]
set_clock_uncertainty -hold 8 [get_clocks clk_core_out]

# Controller B's output clock, as above
create_generated_clock -name clk_mem_out -source [get_ports clk_mem] -master_clock clk_mem -combinational $mem_out
set_clock_uncertainty -setup 40 [get_clocks clk_mem_out]
set_clock_uncertainty -hold 8 [get_clocks clk_mem_out]
