# Kimbolton-QM constraints of release 1.5, at-speed capture mode: release 1.3's with the
# APB clock select held

# APB clock select
# Its enable flops hold the select pins for the whole mode, here with the
# scan_clk side open, as at the controllers.
set_case_analysis 0 [get_pins u_pclk_mux/u_cell/A2]
set_case_analysis 1 [get_pins u_pclk_mux/u_cell/B2]

# APB clock
# The select's synchronizer and enables run on pclk in every mode, and the
# held select keeps pclk from the APB domain. It is defined ahead of the
# modes' clocks, so that it is propagated with them.
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source [file join [file dirname [file dirname [file normalize [info script]]]] occ kimbolton_qm_capture.sdc]

