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
read_spef $spef

write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
    $views_dir/${design_top}_${mode}_$corner.lib
