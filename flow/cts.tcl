# Clock trees from the clock controllers, then timing repair in every mode

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $flow_dir/stitched.odb
read_modes func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# A buffer at each clock pin, so that the far tree root is driven by a strong
# cell and not by the port's own driver through a long wire
set core [$block getCoreArea]
set buffered_net {}
foreach port $cts_clock_ports {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 1.0])}]
    set buffer [insert_buffer -net $port -buffer_cell $cts_port_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    dict set buffered_net $port [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

# Controllers to the middle of their domains
foreach {controller clock} $cts_controllers {
    set x 0
    set y 0
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match $controller/* [plain_name $inst]]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts [format "cts: %s (%d cells) to %.1f %.1f um, the centroid of %d registers" \
        $controller $moved [microns $x] [microns $y] [llength $pins]]
}
detailed_placement

# Larger and faster clock gates and test ORs, because the registers behind
# a gate set the insertion of the whole tree
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $cts_cell_sizes $master] && [string match */u_cell [plain_name $inst]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $cts_cell_sizes $master]]
        incr resized
    }
}
puts "cts: $resized clock gates and ORs resized"

# The pclk mux's test input leaves scan_clk while the trees are built. The
# tree builder otherwise balances the controllers' own registers on scan_clk
# against the APB registers behind the mux, which share scan_clk only in test
# mode, and delays the scan gates of both controllers by some 150 ps.
set test_input [[$block findInst [string map {/ \\/} $cts_scan_mux]] findITerm $cts_scan_mux_pin]
set scan_clock_net [$test_input getNet]
$test_input disconnect

estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf [lindex $cts_buffers end]

$test_input connect $scan_clock_net
report_cts -out_file $flow_dir/cts.rpt

# Port budgets follow the tree from here on, so every mode's constraints are
# read again with propagated clocks
set ::clock_tree_built 1
read_modes $timing_modes
estimate_parasitics -placement
report_scenes cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes cts

write_db $flow_dir/cts.odb
