# Floorplan: die, macro columns, keep-outs, taps, tracks and pins

source flow/settings.tcl
source flow/common.tcl

# Signal pins of a DEF, each with its layer, box and status, created on
# the ports of the same name. Every port must find its pin and every pin its
# port.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
        error "floorplan: $def_file has no units"
    }
    if {$def_units != [$block getDbUnitsPerMicron]} {
        error "floorplan: $def_file has $def_units units a micron, the database [$block getDbUnitsPerMicron]"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "floorplan: $def_file has no PINS section"
    }
    set copied 0
    foreach pin [regexp -all -inline {\n\s*- [^;]*;} $pins] {
        if {[string match "*+ SPECIAL*" $pin]} continue
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
                $pin -> name layer x0 y0 x1 y1 status x y]} {
            error "floorplan: a pin of $def_file is not read: [string trim $pin]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of $def_file is no port of the design"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED LOCKED} $status]
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] != 1} {
            error "floorplan: port [$bterm getName] has no pin in $def_file"
        }
    }
    puts "floorplan: $copied pins copied from $def_file"
}

read_libraries
read_verilog $flow_dir/synth.v
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]

# Area of the scan-inserted netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Fixed outline, with the core a margin inside the die
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_obj [$lib findSite $site]
    }
}
set row_height [microns [$site_obj getHeight]]
set site_width [microns [$site_obj getWidth]]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Column widths from the widest macro of each
set column_width {}
foreach {column facing selection} $macro_columns {
    set widest 0.0
    foreach {master first last} $selection {
        set widest [expr {max($widest, [microns [[$db findMaster $master] getWidth]])}]
    }
    dict set column_width $column $widest
}

# Free width between the columns, west to east
set free_width [expr {$core_width - [tcl::mathop::+ {*}[dict values $column_width]]}]
set column_x [dict create]
set x [expr {$core_x0 + [dict get $region_shares port_strip] * $free_width}]
dict set column_x banks_west $x
set x [expr {$x + [dict get $column_width banks_west] + [dict get $region_shares bank_channel] * $free_width}]
dict set column_x banks_east $x
set x [expr {$x + [dict get $column_width banks_east] + [dict get $region_shares wheel_channel] * $free_width}]
dict set column_x wheel $x
dict set column_x memory [expr {$core_x1 - [dict get $column_width memory]}]

# Each column hangs from the north edge, its macros two halos apart. Pins sit
# on M4 tracks, so every macro is on the M4 track grid, and the x of the
# columns away from the east edge is on the site grid.
foreach {column facing selection} $macro_columns {
    set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
    set x [dict get $column_x $column]
    if {$column ne "memory"} {
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    }
    set top $core_y1
    foreach {master first last} $selection {
        set height [microns [[$db findMaster $master] getHeight]]
        foreach name [lrange [macros_of $master] $first $last] {
            set y [expr {floor(($top - $height) / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            set top [expr {$y - 2.0 * $macro_halo}]
        }
    }
}

# Halos, kept in the database for the later stages and the checks
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [dbu $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}

# Channels under the least width between two macros, or between a macro and
# the core edge, get no cells, because rows that short get no tap. Slivers
# under a row height hold no row anyway.
proc channel {gap} {
    expr {$gap > $::row_height && $gap < $::min_channel}
}

set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {[channel [expr {$x0 - $core_x0}]]} {
        lappend keep_outs [list $core_x0 $y0 $x0 $y1]
    }
    if {[channel [expr {$core_x1 - $x1}]]} {
        lappend keep_outs [list $x1 $y0 $core_x1 $y1]
    }
    if {[channel [expr {$y0 - $core_y0}]]} {
        lappend keep_outs [list $x0 $core_y0 $x1 $y0]
    }
    if {[channel [expr {$core_y1 - $y1}]]} {
        lappend keep_outs [list $x0 $y1 $x1 $core_y1]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set ox0 [microns [$other_box xMin]]
        set oy0 [microns [$other_box yMin]]
        set ox1 [microns [$other_box xMax]]
        set oy1 [microns [$other_box yMax]]
        set overlap_y0 [expr {max($y0, $oy0)}]
        set overlap_y1 [expr {min($y1, $oy1)}]
        if {[channel [expr {$ox0 - $x1}]] && $overlap_y1 > $overlap_y0} {
            lappend keep_outs [list $x1 $overlap_y0 $ox0 $overlap_y1]
        }
        set overlap_x0 [expr {max($x0, $ox0)}]
        set overlap_x1 [expr {min($x1, $ox1)}]
        if {[channel [expr {$oy0 - $y1}]] && $overlap_x1 > $overlap_x0} {
            lappend keep_outs [list $overlap_x0 $y1 $overlap_x1 $oy0]
        }
    }
}
foreach region $keep_outs {
    create_blockage -region $region
}
puts "floorplan: [llength $macros] macros, [llength $keep_outs] channel keep-outs"

# Rows, then taps on both wells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins. A speed grade takes every signal pin of the release's final DEF
# (pin_source), box for box, so that its abstract keeps the release's pins.
if {[info exists pin_source]} {
    copy_pins $pin_source
} else {
    # Pins by side. clk_core enters below the east side of the bank channel and
    # clk_mem below the memory block, so both trees start near their controllers.
    set south_x0 [expr {($core_x0 + $core_x1) / 2.0}]
    set west_ports {}
    foreach pattern $pins_west {
        lappend west_ports {*}[lmap port [get_ports $pattern] {get_full_name $port}]
    }
    set east_ports {}
    foreach pattern $pins_east {
        lappend east_ports {*}[lmap port [get_ports $pattern] {get_full_name $port}]
    }
    set south_ports {}
    foreach pattern $pins_south {
        lappend south_ports {*}[lmap port [get_ports $pattern] {get_full_name $port}]
    }
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set_io_pin_constraint -pin_names $south_ports -region bottom:$south_x0-$core_x1

    set clk_core_x [expr {[dict get $column_x banks_east] - $macro_halo - 2.0}]
    set clk_mem_x [expr {([dict get $column_x wheel] + [dict get $column_width wheel] + [dict get $column_x memory]) / 2.0}]
    place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clk_core_x 0] -force_to_die_boundary
    place_pin -pin_name clk_mem -layer $pin_layer_vertical -location [list $clk_mem_x 0] -force_to_die_boundary
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keep_out
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $flow_dir/floorplan.odb
