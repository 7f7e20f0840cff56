# Router options of the hand-off views (views.mk)

# A timing model cannot hold a path exception with -to or -through, which
# the router reports as LPN-0006 and, under --no-guess, stops at. Such
# exceptions are the crossings between domains and the scan and reset bounds
# at the ports, which the hand-off constraints carry, so the model keeps
# the plain arcs of those ports.
#
# The stand-ins for the scan_en latches get a setup derate of 0 on purpose
# (flow/views_timing.tcl), which the router reports as STA-7622.
ALLOW_views_timing := --allow LPN-0006,STA-7622
