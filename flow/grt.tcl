# Global route, timing repair on its wires, and the route again where repair moved cells

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_route -verbose -congestion_report_file $flow_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes grt_first

# Repair on the routes, then route again what it touched. Setup is repaired
# only where it fails, because a full repair here resizes most of the design
# and breaks hold at hundreds of ends.
set setup_failing 0
foreach scene [get_scenes] {
    if {[worst_slack -max -scene [get_name $scene]] < 0} {
        set setup_failing 1
    }
}
global_route -start_incremental
if {$setup_failing} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes grt
write_db $flow_dir/grt.odb

# Setup must be nearly met before the detailed route
foreach scene [get_scenes] {
    set slack [worst_slack -max -scene [get_name $scene]]
    if {$slack < $grt_least_setup_slack} {
        error "grt: setup slack [format %.1f $slack] ps in [get_name $scene] is under $grt_least_setup_slack ps"
    }
}
