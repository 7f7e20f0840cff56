# Views top of the 1 GHz speed grade, shift mode: the release's with the core
# period at 1000 ps

set core_period 1000
source [file join [file dirname [file dirname [file normalize [info script]]]] views_top_shift.sdc]
unset core_period
