# Detailed route

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $flow_dir/grt.odb
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The guides are routed again here, from the same database, in seconds. A
# guide file read back differs from the routes built from it on the grid,
# which the antenna check would then miss.
global_route

detailed_route -output_drc $flow_dir/drt_violations.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set violations [detailed_route_num_drvs]
puts "drt: $violations violations after detailed route"

write_db $flow_dir/routed.odb
if {$violations} {
    error "drt: $violations violations are left"
}
