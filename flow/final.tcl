# Final database, DEF, netlist and GDS, then timing of every mode on extracted wires

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $flow_dir/filled.odb
set block [ord::get_db_block]

# Outline and use of the core, fill and taps left out
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni [concat $tap_cell $fill_cells]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "final: die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f) um" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts [format "final: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]

# Everything is written before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $flow_dir/final.v

# GDS: the DEF streamed with the platform's layer map and the kit's cell
# layouts as instances. The macros have no layout in the kit, so they stay
# as their LEF pins, black boxes to the decks.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {master views} $macro_views {
    lappend lef_files [file normalize [view_path [lindex $views 0]]]
}
set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]
exec klayout -zz -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd def_file=$flow_dir/final.def \
    -rd lef_files=[join $lef_files ,] -rd gds_files=[join $gds_files ,] -rd out_file=$flow_dir/final.gds \
    -r scripts/stream_gds.py >@ stdout 2>@ stderr

# Timing at both corners in every mode
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_scenes final
