# Kimbolton-QM constraints of release 1.5, functional mode: release 1.3's with the
# APB clock select held

# APB clock select
# Its enable flops hold the select pins for the whole mode, here with the
# pclk side open, as at the controllers.
set_case_analysis 1 [get_pins u_pclk_mux/u_cell/A2]
set_case_analysis 0 [get_pins u_pclk_mux/u_cell/B2]

source [file join [file dirname [file dirname [file normalize [info script]]]] occ kimbolton_qm_func.sdc]
