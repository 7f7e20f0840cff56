# Select pins of the controllers' output cells, which the release 1.3 patch
# drives from the new enable flops
u_occ_core/u_out_mux/u_cell/A2
u_occ_core/u_out_mux/u_cell/B2
u_occ_mem/u_out_mux/u_cell/A2
u_occ_mem/u_out_mux/u_cell/B2
