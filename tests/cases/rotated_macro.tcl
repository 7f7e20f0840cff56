# Bad input for the floorplan check: bank B0 turned to face west, away from
# the bank channel, the die grown by one site column, and a VDD strap on M7
# one track width beside a reserved track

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

set m7 [[ord::get_db_tech] findLayer M7]
set track [expr {$m7_track_offset + 30 * $m7_reserved_every * $m7_track_pitch}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [dbu [expr {$track + $m7_strap_width / 2.0}]] [$die yMin] \
    [dbu [expr {$track + 1.5 * $m7_strap_width}]] [$die yMax] STRIPE

write_db $flow_dir/rotated.odb
