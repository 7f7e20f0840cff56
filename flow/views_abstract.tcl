# LEF abstract of the block for the top level

source flow/settings.tcl
source flow/common.tcl

set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc lef_rect {box} {
    lassign $box x0 y0 x1 y1
    set origin_x [$::die xMin]
    set origin_y [$::die yMin]
    format "RECT %.3f %.3f %.3f %.3f ;" [microns [expr {$x0 - $origin_x}]] [microns [expr {$y0 - $origin_y}]] \
        [microns [expr {$x1 - $origin_x}]] [microns [expr {$y1 - $origin_y}]]
}

proc overlaps {a b} {
    expr {min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0])
          && min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])}
}

proc clipped {box} {
    lassign $box x0 y0 x1 y1
    lassign $::die_box dx0 dy0 dx1 dy1
    list [expr {max($x0, $dx0)}] [expr {max($y0, $dy0)}] [expr {min($x1, $dx1)}] [expr {min($y1, $dy1)}]
}

# An area less a set of boxes, as rectangles. The area is cut into vertical
# slabs at every box edge, and within a slab the free part is what no box
# spans. Neighbouring slabs with the same free part are merged.
proc subtract_boxes {area boxes} {
    lassign $area ax0 ay0 ax1 ay1
    set edges [list $ax0 $ax1]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique [lmap x $edges {expr {$x >= $ax0 && $x <= $ax1 ? $x : [continue]}}]]
    set boxes [lsort -integer -index 0 $boxes]
    set next 0
    set active {}
    set rects {}
    set previous ""
    set start $ax0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        while {$next < [llength $boxes] && [lindex $boxes $next 0] <= $x0} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 2] > $x0 ? $box : [continue]}}]
        set free {}
        set y $ay0
        foreach span [lsort -integer -index 0 [lmap box $active {list [lindex $box 1] [lindex $box 3]}]] {
            lassign $span y0 y1
            if {$y0 > $y} {
                lappend free [list $y $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $ay1} {
            lappend free [list $y $ay1]
        }
        if {$free ne $previous} {
            foreach span $previous {
                lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
            }
            set previous $free
            set start $x0
        }
    }
    foreach span $previous {
        lappend rects [list $start [lindex $span 0] $ax1 [lindex $span 1]]
    }
    return $rects
}

# Signal pins, from the block terminals. The clock ports are marked as
# clocks for the top level's router.
set pin_text {}
set pin_boxes {}
set terminals [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]]
foreach {name bterm} [concat {*}$terminals] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set use SIGNAL
    if {$name in $cts_clock_ports} {
        set use CLOCK
    }
    lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
    set shapes 0
    foreach bpin [$bterm getBPins] {
        lappend pin_text "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_text "      LAYER $layer ;" "        [lef_rect $rect]"
            dict lappend pin_boxes $layer $rect
            incr shapes
        }
        lappend pin_text "    END"
    }
    if {$shapes == 0} {
        error "views_abstract: $name has no pin shape"
    }
    lappend pin_text "  END $name"
}

# Supply pins: the grid's M7 straps, which run over the whole die
set supply_layer M7
set supply_text {}
set supply_boxes {}
foreach {net use} {VDD POWER VSS GROUND} {
    set supply_net [$block findNet $net]
    if {$supply_net eq "NULL"} {
        error "views_abstract: there is no $net net"
    }
    set straps {}
    foreach swire [$supply_net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 [lsort -unique $straps]]
    if {[llength $straps] == 0} {
        error "views_abstract: $net has no strap on $supply_layer"
    }
    lappend supply_text "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $supply_layer ;"
    foreach strap $straps {
        lappend supply_text "        [lef_rect $strap]"
    }
    lappend supply_text "    END" "  END $net"
    lappend supply_boxes {*}$straps
    puts "views_abstract: $net, [llength $straps] straps on $supply_layer"
}

# Reserved M7 tracks, each kept free over its width and the layer's spacing
# on either side, over the whole height of the die
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set m7_spacing [$m7 getSpacing]
set reserved {}
for {set track [dbu $m7_track_offset]} {$track < [$die xMax]} {incr track [dbu [expr {$m7_reserved_every * $m7_track_pitch}]]} {
    lappend reserved [clipped [list [expr {$track - $m7_width / 2 - $m7_spacing}] [$die yMin] \
        [expr {$track + $m7_width / 2 + $m7_spacing}] [$die yMax]]]
}

# A supply pin inside a reserved track's spacing is a fault of the layout,
# which the abstract shows as it is
set crowded 0
foreach strap $supply_boxes {
    foreach lane $reserved {
        if {[overlaps $strap $lane]} {
            incr crowded
            break
        }
    }
}
if {$crowded} {
    puts "views_abstract: $crowded supply straps reach into the spacing of a reserved M7 track"
}

# Obstructions over the die on M1 to M7. OpenROAD's write_abstract_lef
# covers the pins too, which can leave the top level's router without an
# access point, so each signal pin is left open here with the spacing of its
# layer around it. On M7 the supply pins and the reserved tracks stay open.
set obstruction_text {}
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set name [$layer getName]
    set spacing [$layer getSpacing]
    set open {}
    if {[dict exists $pin_boxes $name]} {
        foreach box [dict get $pin_boxes $name] {
            lassign $box x0 y0 x1 y1
            lappend open [clipped [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
        }
    }
    if {$name eq $supply_layer} {
        lappend open {*}$supply_boxes {*}$reserved
    }
    set rects [subtract_boxes $die_box $open]
    lappend obstruction_text "    LAYER $name ;"
    foreach rect $rects {
        lappend obstruction_text "      [lef_rect $rect]"
    }
    puts "views_abstract: $name, [llength $rects] obstruction rectangles"
}

set lef [open $views_dir/$design_top.lef.new w]
puts $lef "# Generated by flow/views_abstract.tcl from final.odb, do not edit"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [microns [$die dx]] [microns [$die dy]]]
puts $lef [join $pin_text \n]
puts $lef [join $supply_text \n]
puts $lef "  OBS"
puts $lef [join $obstruction_text \n]
puts $lef "  END"
puts $lef "END $design_top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $views_dir/$design_top.lef.new $views_dir/$design_top.lef
