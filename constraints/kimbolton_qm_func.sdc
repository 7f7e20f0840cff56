# Kimbolton-QM constraints, functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# Core clock period in ps: 900 MHz, unless a speed grade's constraints set
# core_period before they read this file
if {![info exists core_period]} {
    set core_period 1111
}

# Core clock from the chip PLL, 900 MHz (1 GHz in the speed grade)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Memory clock, 800 MHz from the HBM PLL
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Clock at the pclk mux output
set apb_mux_out [get_pins -of_objects [get_cells u_pclk_mux/u_cell] -filter "direction == output"]

# As at the controllers, a clock is generated at the mux output, so that the
# clock network checks, which ignore the case analysis on test_mode, do not
# count scan_clk on the mux's other input as a second APB clock.
create_generated_clock -name pclk_out -source [get_ports pclk] -master_clock pclk -combinational $apb_mux_out
set_clock_uncertainty -setup 35 [get_clocks pclk_out]
set_clock_uncertainty -hold 8 [get_clocks pclk_out]

# Scan clock. It is defined in this mode too, because the controllers'
# control registers and scan_en latches run on it in every mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Functional mode holds test_mode and scan_en low, so each controller's
# output mux passes its PLL clock and the pclk mux passes pclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir kimbolton_qm_controllers.sdc]
source [file join $constraints_dir kimbolton_qm_common.sdc]

set apb_clock pclk_out
source [file join $constraints_dir kimbolton_qm_ports.sdc]
source [file join $constraints_dir kimbolton_qm_crossings.sdc]
