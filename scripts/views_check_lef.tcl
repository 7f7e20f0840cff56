# Hand-off LEF abstract against the netlist's ports and the floorplan settings

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set report_file $::env(VIEWS_LEF_REPORT)

set findings {}
set notes {}
proc fail {text} {
    lappend ::findings $text
    puts "views_check_lef: FAIL $text"
}
proc note {text} {
    lappend ::notes $text
    puts "views_check_lef: $text"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design_top.lef
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design_top]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "views_check_lef: $views_dir/$design_top.lef has no macro $design_top"
}
set width [$master getWidth]
set height [$master getHeight]
note [format "macro %s, %.3f x %.3f um" $design_top [expr {double($width) / $units}] [expr {double($height) / $units}]]

proc um {dbu} {
    format %.3f [expr {double($dbu) / $::units}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Ports of the netlist, one bit at a time
set netlist [open $views_dir/$design_top.v]
set ports {}
set in_module 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design_top\\M" $line]} {
        set in_module 1
        continue
    }
    if {!$in_module} {
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $netlist
if {![dict size $ports]} {
    error "views_check_lef: no ports of $design_top in $views_dir/$design_top.v"
}

# Pin shapes and obstructions by layer
set pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $shapes]
}
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every port has a pin of its direction, and every signal pin a port
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "port $name has no pin"
    } elseif {[string tolower [lindex [dict get $pins $name] 1]] ne $direction} {
        fail "pin $name is [lindex [dict get $pins $name] 1], the port is $direction"
    }
}
dict for {name pin} $pins {
    if {[lindex $pin 0] eq "SIGNAL" && ![dict exists $ports $name]} {
        fail "pin $name is no port of the netlist"
    }
}
note "[dict size $ports] ports, [dict size $pins] pins"

# Sides and layers of the signal pins. The floorplan places the two PLL
# clocks on the south edge by position, outside the side lists.
set sides {}
foreach {side patterns layer} [list west $pins_west $pin_layer_horizontal east $pins_east $pin_layer_horizontal \
        south [concat $pins_south clk_core clk_mem] $pin_layer_vertical] {
    foreach pattern $patterns {
        dict for {name direction} $ports {
            if {[string match $pattern $name] && ![dict exists $sides $name]} {
                dict set sides $name [list $side $layer [expr {$pattern in $pins_south}]]
            }
        }
    }
}
set placed 0
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        continue
    }
    if {![dict exists $sides $name]} {
        fail "port $name has no side in the floorplan settings"
        continue
    }
    lassign [dict get $sides $name] side layer east_half
    set shapes [lindex [dict get $pins $name] 2]
    if {![llength $shapes]} {
        fail "pin $name has no shape"
        continue
    }
    set on_edge 0
    foreach shape $shapes {
        lassign $shape shape_layer rect
        lassign $rect x0 y0 x1 y1
        if {$shape_layer ne $layer} {
            fail "pin $name has a shape on $shape_layer, not $layer"
        }
        switch $side {
            west { set touches [expr {$x0 == 0}] }
            east { set touches [expr {$x1 == $::width}] }
            south { set touches [expr {$y0 == 0}] }
        }
        if {$touches} {
            set on_edge 1
        }
        if {$east_half && $x0 + $x1 < $::width} {
            fail "pin $name at x [um [expr {($x0 + $x1) / 2}]] um lies in the western half of the south edge"
        }
    }
    if {!$on_edge} {
        fail "pin $name does not reach the $side edge"
    } else {
        incr placed
    }
}
note "$placed pins on their side and layer"

# Supply pins, on M7 only
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        fail "no supply pin $name"
        continue
    }
    lassign [dict get $pins $name] type direction shapes
    if {$type ne $use} {
        fail "supply pin $name has use $type, not $use"
    }
    if {![llength $shapes]} {
        fail "supply pin $name has no shape"
    }
    foreach shape $shapes {
        if {[lindex $shape 0] ne "M7"} {
            fail "supply pin $name has a shape on [lindex $shape 0]"
        }
    }
    note "$name: [llength $shapes] shapes on M7"
}

# Obstructions on M1 to M7 and none above, where the top level straps its grid
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
    }
}
dict for {layer rects} $obstructions {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7} && [[$tech findLayer $layer] getType] eq "ROUTING"} {
        fail "[llength $rects] obstructions on $layer, above the block's layers"
    }
}

# No obstruction over a pin on its own layer
dict for {name pin} $pins {
    foreach shape [lindex $pin 2] {
        lassign $shape layer rect
        if {![dict exists $obstructions $layer]} {
            continue
        }
        foreach obstruction [dict get $obstructions $layer] {
            if {[overlaps $rect $obstruction]} {
                fail "an obstruction on $layer covers pin $name at ([join [lmap value $rect {um $value}]])"
                break
            }
        }
    }
}

# Reserved M7 tracks: a wire of the layer's width on each, with the layer's
# spacing either side, stays clear of every M7 shape of the block
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set step [expr {round($m7_reserved_every * $m7_track_pitch * $units)}]
set m7_shapes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
dict for {name pin} $pins {
    foreach shape [lindex $pin 2] {
        if {[lindex $shape 0] eq "M7"} {
            lappend m7_shapes [lindex $shape 1]
        }
    }
}
set tracks 0
set blocked 0
for {set track [expr {round($m7_track_offset * $units)}]} {$track < $width} {incr track $step} {
    incr tracks
    set keep_out [list [expr {$track - $half_width - $spacing}] 0 [expr {$track + $half_width + $spacing}] $height]
    set blockers {}
    foreach rect $m7_shapes {
        if {[overlaps $keep_out $rect]} {
            lappend blockers "([join [lmap value $rect {um $value}]])"
        }
    }
    if {[llength $blockers]} {
        incr blocked
        fail "reserved M7 track at x [um $track] um is blocked by [join $blockers {, }]"
    }
}
note "$tracks reserved M7 tracks, $blocked blocked"

set report [open $report_file w]
puts $report "# $views_dir/$design_top.lef"
puts $report [join $notes \n]
foreach finding $findings {
    puts $report "FAIL $finding"
}
close $report

if {[llength $findings]} {
    error "views_check_lef: [llength $findings] findings in $views_dir/$design_top.lef"
}
puts "views_check_lef: pass"
