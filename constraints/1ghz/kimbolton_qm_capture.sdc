# Kimbolton-QM constraints of the 1 GHz speed grade, at-speed capture mode: the
# constraints of the release with the core period at 1000 ps

set core_period 1000
source [file join [file dirname [file dirname [file normalize [info script]]]] kimbolton_qm_capture.sdc]
unset core_period
