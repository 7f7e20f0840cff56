# Timing model of the block in one mode at one corner

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Each corner's cell Liberty and parasitics. The layout settings name the
# slow and fast corners only, and the typical one is added for power. The
# macros have a typical view only, which the constraints derate.
dict set corner_tags typical TT
set corner_views {
    ss {slow    max}
    ff {fast    min}
    tt {typical max}
}
lassign [dict get $corner_views $corner] library_corner parasitics

# One corner a session, because with several loaded the fast corner's model
# gets the slow clock-to-output, which would hide hold misses at the top.
foreach file [corner_libraries $library_corner] {
    read_liberty $file
}
read_db $flow_dir/final.odb

# Propagated clocks, and no driving cell on the ports, because the model
# would count the clock ports' driver into every arc
set ::clock_tree_built 1
set ::abstract_views 1

# The parasitics go in ahead of the constraints, so that the port budgets
# find the clock arrival on the extracted tree, and again after them,
# because a port load set after the parasitics is not timed until they are
# read again.
set spef $views_dir/${design_top}_$parasitics.spef
read_spef $spef
read_sdc $sdc_dir/${design_top}_$mode.sdc

# The clock controllers' scan_en latches (DLLx1, open while scan_clk is low)
# are timed here as latches of the other polarity (DHLx1). The model writer
# times a latch at its closing edge and carries scan_en on through it to the
# PLL clocks' synchronizers. The block's own timing holds scan_en to the
# latch's opening edge instead, with no setup time, because data that
# borrowed would run into the scan-to-PLL bound. The stand-in closes at that
# edge, and with its D to Q arc cut and its setup derated to nothing, the
# model gets that check and no arc to the PLL clocks. Only this session sees
# the change.
set scan_en_latches [get_cells {u_occ_core/u_scan_en_latch/u_cell u_occ_mem/u_scan_en_latch/u_cell}]
if {[llength $scan_en_latches] != 2} {
    error "views_timing: [llength $scan_en_latches] of the two scan_en latches found"
}
foreach latch $scan_en_latches {
    set latch_cell [get_property $latch ref_name]
    if {![regsub {^DLL} $latch_cell DHL stand_in]} {
        error "views_timing: [get_full_name $latch] is a $latch_cell, not a DLL latch"
    }
    if {![replace_cell $latch $stand_in]} {
        error "views_timing: [get_full_name $latch] could not become a $stand_in"
    }
}
set_disable_timing -from D -to Q $scan_en_latches
set_timing_derate -cell_check -late 0.0 $scan_en_latches

read_spef $spef

write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
    $views_dir/${design_top}_${mode}_$corner.lib
