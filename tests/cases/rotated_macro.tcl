# Bad input for the floorplan check: bank B0 turned to face west, away from
# the bank channel, and the die grown by one site column

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $flow_dir/placed.odb

set bank [lindex [macros_of sram2p_128x64] 0]
set inst [[ord::get_db_block] findInst $bank]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
place_macro -macro_name $bank -location [list [microns [$box xMin]] [microns [$box yMin]]] -orientation R0 -exact
$inst setPlacementStatus FIRM

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 0.054]}] [$die yMax]]

write_db $flow_dir/rotated.odb
