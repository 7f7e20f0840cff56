# Kimbolton-QM constraints, at-speed capture mode

set constraints_dir [file dirname [file normalize [info script]]]

# Core clock period in ps: 900 MHz, unless a speed grade's constraints set
# core_period before they read this file
if {![info exists core_period]} {
    set core_period 1111
}

# Core clock, whose capture pulses pass controller A
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Memory clock, whose capture pulses pass controller B
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# Scan clock, for the APB domain through the pclk mux and for the
# controllers' control registers. Because scan_en is low, the scan gates stay
# shut and scan_clk does not reach the core and memory domains.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# test_mode is held high for the whole test session, and scan_en is low from
# the end of the last shift to the start of the next one.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir kimbolton_qm_controllers.sdc]
source [file join $constraints_dir kimbolton_qm_common.sdc]

set apb_clock scan_clk
source [file join $constraints_dir kimbolton_qm_ports.sdc]
source [file join $constraints_dir kimbolton_qm_crossings.sdc]
