# Kimbolton-QM constraints of release 1.3, at-speed capture mode: release 1.1's with the
# controllers' clock selects held

# Clock selects
# Each controller's enable flops hold its select pins for the whole mode,
# here with the test side open. They are held ahead of the clocks, so that the
# port budgets count along that side alone.
set_case_analysis 0 [get_pins {u_occ_core/u_out_mux/u_cell/A2 u_occ_mem/u_out_mux/u_cell/A2}]
set_case_analysis 1 [get_pins {u_occ_core/u_out_mux/u_cell/B2 u_occ_mem/u_out_mux/u_cell/B2}]

source [file join [file dirname [file dirname [file normalize [info script]]]] kimbolton_qm_capture.sdc]
