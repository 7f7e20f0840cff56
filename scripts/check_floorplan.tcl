# Floorplan and scan targets, held against a placed database and the flow settings

source flow/settings.tcl
source flow/common.tcl

# Targets of the specification's floorplan
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.2
set target_die {192.780 160.650}
set die_area_limit 30971.0
set aspect_tolerance 0.01
set least_halo 2.0
set least_channel 14.0
set top_layer M7
set reserved_every 3
set target_chains 16
set bank_facing {east east east east west west west west}
set ports_west {enq_* deq_* verdict_*}
set ports_east {evict_* cpl_*}

set findings {}
proc fail {text} {
    lappend ::findings $text
    puts "check_floorplan: FAIL $text"
}
proc note {text} {
    puts "check_floorplan: $text"
}

# A miss that signoff/pending lists under this check's own key for the grade
# (check_floorplan_GRADE_KIND) is reported as open with its row, not failed
set pending_prefix "check_floorplan[expr {[info exists ::env(GRADE)] && $::env(GRADE) ne {} ? "_$::env(GRADE)" : {}}]"
proc fail_unless_pending {kind text} {
    set key "${::pending_prefix}_$kind"
    if {[file exists signoff/pending]} {
        set handle [open signoff/pending]
        foreach line [split [read $handle] "\n"] {
            if {[lindex $line 0] eq $key} {
                close $handle
                puts "check_floorplan: OPEN $text (signoff/pending: $key)"
                return
            }
        }
        close $handle
    }
    fail $text
}

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Flow settings against the targets
if {$die_size ne $target_die} {
    fail "setting die_size is $die_size"
}
if {$macro_halo < $least_halo} {
    fail "setting macro_halo is $macro_halo um"
}
if {$min_channel < $least_channel} {
    fail "setting min_channel is $min_channel um"
}
if {[lindex $signal_layers end] ne $top_layer || [lindex $clock_layers end] ne $top_layer} {
    fail "routing layers end at [lindex $signal_layers end] and [lindex $clock_layers end]"
}
if {$m7_reserved_every != $reserved_every} {
    fail "setting m7_reserved_every is $m7_reserved_every"
}
if {$scan_chains != $target_chains} {
    fail "setting scan_chains is $scan_chains"
}

# Die aspect
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
note [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
    fail [format "die aspect %.4f is not %.2f" $aspect $target_aspect]
}

# Outline fixed at RTL freeze
lassign $target_die target_width target_height
if {abs($die_width - $target_width) > 1e-6 || abs($die_height - $target_height) > 1e-6} {
    fail [format "die %.3f x %.3f um is not the fixed outline %.3f x %.3f um" $die_width $die_height $target_width $target_height]
}
if {$die_width * $die_height > $die_area_limit} {
    fail [format "die area %.1f um2 is over %.1f um2" [expr {$die_width * $die_height}] $die_area_limit]
}

# Utilization at the floorplan: the synthesized cells as they stand after
# the scan swap, and the macros, over the core. Cells that placement added
# are left out by their names.
set netlist [open $flow_dir/synth.v]
set synthesized {}
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    lappend cells $inst
    if {[dict exists $synthesized [plain_name $inst]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail_unless_pending utilization [format "utilization at the floorplan is %.1f%%" $utilization]
}

# Macros: where their pins face, their columns, halos and the memory column
# flush with the east edge
proc facing {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

set banks [macros_of sram2p_128x64]
set wheel [macros_of sram2pm_128x64]
set memory [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]]
if {[llength $banks] != 8 || [llength $wheel] != 4 || [llength $memory] != 2} {
    fail "found [llength $banks] banks, [llength $wheel] wheel macros and [llength $memory] memory macros"
}
set expected_facing {}
foreach name $banks side $bank_facing {
    dict set expected_facing $name $side
}
foreach name [concat $wheel $memory] {
    dict set expected_facing $name west
}
set west_bank_x1 0
set east_bank_x0 [$die xMax]
set east_bank_x1 0
set wheel_x0 [$die xMax]
set wheel_x1 0
set memory_x0 [$die xMax]
foreach inst $macros {
    set name [$inst getName]
    set plain [plain_name $inst]
    set box [$inst getBBox]
    set side [facing $inst]
    if {[dict exists $expected_facing $name] && $side ne [dict get $expected_facing $name]} {
        fail "macro $plain faces $side, not [dict get $expected_facing $name]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $plain is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $plain lies outside the core"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $least_halo || [microns [$halo yMin]] < $least_halo ||
        [microns [$halo xMax]] < $least_halo || [microns [$halo yMax]] < $least_halo} {
        fail "macro $plain has no halo of $least_halo um"
    }
    set index [lsearch -exact $banks $name]
    if {$index >= 0 && $index < 4} {
        set west_bank_x1 [expr {max($west_bank_x1, [$box xMax])}]
    } elseif {$index >= 4} {
        set east_bank_x0 [expr {min($east_bank_x0, [$box xMin])}]
        set east_bank_x1 [expr {max($east_bank_x1, [$box xMax])}]
    }
    if {$name in $wheel} {
        set wheel_x0 [expr {min($wheel_x0, [$box xMin])}]
        set wheel_x1 [expr {max($wheel_x1, [$box xMax])}]
    }
    if {$name in $memory} {
        set memory_x0 [expr {min($memory_x0, [$box xMin])}]
        if {[$box xMax] != [$core xMax]} {
            fail "memory macro $plain is not flush with the east edge"
        }
    }
}
if {!($west_bank_x1 < $east_bank_x0 && $east_bank_x1 < $wheel_x0 && $wheel_x1 <= $memory_x0)} {
    fail "macro columns are not banks B0-B3, banks B4-B7, wheel, memory from west to east"
}
note [format "bank channel %.1f um, wheel channel %.1f um wide" \
    [microns [expr {$east_bank_x0 - $west_bank_x1}]] [microns [expr {$wheel_x0 - $east_bank_x1}]]]

# Keep-outs: no cell within a halo, nor in a channel under the least width
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [dbu $least_halo]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] "halo of [plain_name $inst]"]
    set gaps [list \
        [list x [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
        [list x [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
        [list y [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
        [list y [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            lappend gaps [list x [$box xMax] [expr {max([$box yMin], [$other_box yMin])}] \
                [$other_box xMin] [expr {min([$box yMax], [$other_box yMax])}]]
        }
        if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
            lappend gaps [list y [expr {max([$box xMin], [$other_box xMin])}] [$box yMax] \
                [expr {min([$box xMax], [$other_box xMax])}] [$other_box yMin]]
        }
    }
    foreach gap $gaps {
        lassign $gap across x0 y0 x1 y1
        set width [expr {$across eq "x" ? $x1 - $x0 : $y1 - $y0}]
        if {$width > 0 && $width < [dbu $least_channel]} {
            lappend keep_outs [list $x0 $y0 $x1 $y1 "channel at [plain_name $inst]"]
        }
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach region $keep_outs {
        lassign $region x0 y0 x1 y1 what
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {[incr intruders] <= 5} {
                fail "cell [plain_name $inst] lies in the $what"
            }
            break
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in keep-outs"
}

# Pins by side. The south pins lie in the eastern half, clk_core below the
# east side of the bank channel and clk_mem below the memory block.
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_middle [expr {($west_bank_x1 + $east_bank_x0) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        continue
    }
    set expected south
    foreach pattern $ports_west {
        if {[string match $pattern $name]} { set expected west }
    }
    foreach pattern $ports_east {
        if {[string match $pattern $name]} { set expected east }
    }
    set side [side_of $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$side ne $expected} {
        fail "port $name is on the $side side, not the $expected"
    } elseif {$expected eq "south" && $name ni {clk_core clk_mem} && $x < $die_middle} {
        fail "port $name is in the western half of the south edge"
    }
    if {$name eq "clk_core" && !($x > $channel_middle && $x < $east_bank_x0)} {
        fail "clk_core is not below the east side of the bank channel"
    }
    if {$name eq "clk_mem" && $x < $wheel_x1} {
        fail "clk_mem is not below the memory block"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                fail "port $name has a pin above $top_layer"
            }
        }
    }
}

# Reserved M7 tracks: an obstruction over the whole die on every third
# track, and no supply wire on one
set m7 [[ord::get_db_tech] findLayer M7]
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx]
    }
}
set tracks 0
set open_tracks 0
for {set track [dbu $m7_track_offset]} {$track < [$die xMax]} {incr track [dbu [expr {$reserved_every * $m7_track_pitch}]]} {
    incr tracks
    if {![dict exists $obstructed $track] || [dict get $obstructed $track] < [dbu $m7_strap_width]} {
        incr open_tracks
    }
}
note "reserved M7 tracks: $tracks, without an obstruction: $open_tracks"
if {$open_tracks} {
    fail "$open_tracks reserved M7 tracks have no obstruction over the die"
}
# A supply wire must leave each reserved track room for a wire of M7's
# width at M7's spacing, so the top level can route on every one of them.
set track_step [dbu [expr {$reserved_every * $m7_track_pitch}]]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set crowded 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            set first [expr {int(floor(double([$box xMin] - $clearance - [dbu $m7_track_offset]) / $track_step)) + 1}]
            set track [expr {[dbu $m7_track_offset] + $first * $track_step}]
            if {$track < [$box xMax] + $clearance} {
                incr crowded
                if {$crowded <= 5} {
                    fail [format "%s strap from x %.3f to %.3f um is within %.3f um of the reserved M7 track at %.3f um" \
                        [$net getName] [microns [$box xMin]] [microns [$box xMax]] [microns $clearance] [microns $track]]
                }
            }
        }
    }
}
note "supply wires on M7 closer to a reserved track than [microns $clearance] um: $crowded"

# Scan: every flop a scan flop but the clock controllers' and the APB clock
# select's own and the first synchronizer stages, each scan enable driven from scan_en, and the chains
# once they are stitched. Nets are traced back through the buffers and
# inverters that repair adds, to the port or cell that drives them.
proc source_of {net} {
    # port, cell or constant; the name or value; whether it comes inverted
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] [expr {$inversions % 2}]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" 0]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(CK)?INV} $master]} {
            set net [[$driver findITerm A] getNet]
            incr inversions
        } elseif {[string match TIELO* $master]} {
            return [list constant [expr {$inversions % 2}] 0]
        } elseif {[string match TIEHI* $master]} {
            return [list constant [expr {1 - $inversions % 2}] 0]
        } else {
            return [list cell $driver [expr {$inversions % 2}]]
        }
    }
    return [list none "" 0]
}

set scan_flops 0
set plain_flops 0
set swapped_plain 0
set stitched 0
set enable_nets {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    set stays_plain [expr {[string match u_occ_core/* $name] || [string match u_occ_mem/* $name] ||
        [string match u_pclk_mux/* $name] || [string match {*/stage_q\[0\]*} $name] ||
        [string match spare_g* $name]}]
    if {[regexp {^SDF[HL]x} $master]} {
        if {$stays_plain && [incr swapped_plain] <= 5} {
            fail "flop $name is a scan flop, but a controller's own flop or a first synchronizer stage stays plain"
        }
        incr scan_flops
        dict set enable_nets [[$inst findITerm SE] getNet] 1
        if {[source_of [[$inst findITerm SI] getNet]] ne [source_of [[$inst findITerm D] getNet]]} {
            incr stitched
        }
    } elseif {[regexp {^DFF[HL]QN?x} $master]} {
        if {!$stays_plain} {
            if {[incr plain_flops] <= 5} {
                fail "flop $name is not a scan flop"
            }
        }
    }
}
if {$swapped_plain > 5} {
    fail "[expr {$swapped_plain - 5}] more flops that stay plain are scan flops"
}
if {$plain_flops > 5} {
    fail "[expr {$plain_flops - 5}] more flops are not scan flops"
}
set wrong_enables 0
foreach net [dict keys $enable_nets] {
    lassign [source_of $net] kind name inverted
    if {$kind ne "port" || $name ne $scan_enable_port || $inverted} {
        incr wrong_enables
    }
}
if {$wrong_enables} {
    fail "$wrong_enables scan enable nets are not driven from $scan_enable_port"
}
note "scan flops: $scan_flops, with a scan input of their own: $stitched"

# A chain is traced back from its scan_out to a scan flop, then from that
# flop's scan input to the one before, until it reaches its scan_in or the
# controller's register at its head
if {$stitched} {
    set on_chains 0
    set chains 0
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        while {1} {
            lassign [source_of $net] kind flop
            if {$kind ne "cell" || ![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} break
            incr length
            set net [[$flop findITerm SI] getNet]
        }
        note "scan chain $chain: $length scan flops"
        if {$length} {
            incr chains
        }
        incr on_chains $length
    }
    if {$chains != $target_chains} {
        fail "$chains of $target_chains scan chains hold scan flops"
    }
    if {$on_chains != $scan_flops} {
        fail "$on_chains of $scan_flops scan flops lie on the chains"
    }
} else {
    note "scan chains not stitched yet"
}

if {[llength $findings]} {
    error "check_floorplan: findings: [llength $findings]"
}
note "pass"
