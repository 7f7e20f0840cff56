# Registers whose next state the release 1.1 patch changes without reading a
# new register or a newly read port. The ECO stage adds every register that
# is new and every one whose cone reads a new register or such a port.
u_apb_regs/pslverr
u_apb_regs/prdata[*]
