# Settings of release 1.6, over release 1.4's: release 1.6's RTL laid out
# again at 900 MHz on release 1.1's pins, with the APB clock select from RTL

source flow/grade_1v4.tcl

# Constraints of release 1.3 with the APB clock select held
set sdc_dir constraints/1v5

# The APB clock select's flops stay plain, like the controllers' own. Its
# synchronizer and enables run on pclk ahead of the select, so they belong
# to no scan domain, and the tester drives the select through test_mode.
lappend scan_plain_cells u_pclk_mux/*
