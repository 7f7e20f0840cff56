# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M7

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M7 pair sits on the two free tracks after a reserved one.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
set m7_pitch [expr {$m7_strap_groups * $m7_reserved_every * $m7_track_pitch}]
set core_x0 [microns [[$block getCoreArea] xMin]]
set first_track [expr {int(ceil(($core_x0 + $m7_strap_width / 2.0 - $m7_track_offset) / $m7_track_pitch))}]
while {$first_track % $m7_reserved_every != 1} {
    incr first_track
}
# The grid puts a strap's centre line at the offset, so the offset is the
# track's own position from the core edge.
set m7_offset [expr {$m7_track_offset + $first_track * $m7_track_pitch - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_track_pitch - $m7_strap_width}] \
    -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Macro grids. The macros' supply pins are M4 straps across their width,
# which M5 straps over the macro join to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Reserved M7 tracks. An obstruction of one wire width on every third track,
# over the whole die, keeps the router off them. They are drawn after the
# grid, because pdngen drops a strap beside an obstruction even at legal
# spacing; the strap offsets already leave these tracks free.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set reserved 0
for {set track $m7_track_offset} {$track < [microns [$die xMax]]} {set track [expr {$track + $m7_reserved_every * $m7_track_pitch}]} {
    set x0 [dbu [expr {$track - $m7_strap_width / 2.0}]]
    set x1 [dbu [expr {$track + $m7_strap_width / 2.0}]]
    odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
    incr reserved
}
puts "pdn: $reserved reserved M7 tracks"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $flow_dir/pdn.odb
