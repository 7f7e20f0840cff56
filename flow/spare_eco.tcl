# Metal-only ECO on a routed and filled database: spare cells and the cells
# named in the connection file take new nets, and only the changed nets are
# routed again

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "spare_eco: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_eco: $name has no pin $pin"
    }
    return $iterm
}

# Cells and places before the change, to hold the ECO to metal
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set places_before [cell_places]

# The connection file: instance, pin and net on each line
set lines {}
set file [open $::env(ECO_SPARES)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "spare_eco: line not read: $line"
    }
    lappend lines $line
}
close $file

# A port's net after its input buffer, or the port's own net where it has
# none, as test_mode, which case analysis holds in every mode
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "spare_eco: no port $port"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Nets are resolved before any pin moves, so that pin: names the layout's net
set targets {}
set new_nets {}
foreach line $lines {
    lassign $line name pin net_name
    set inst [find_inst $name]
    if {![string match spare_g* $name] && $name ne "u_pclk_mux/u_cell"} {
        error "spare_eco: $name is neither a spare cell nor the clock cell of the select"
    }
    if {[regexp {^port:(.+)$} $net_name -> port]} {
        set net [port_net $port]
    } elseif {[regexp {^pin:(.+)/([^/]+)$} $net_name -> other other_pin]} {
        set net [[find_iterm $other $other_pin] getNet]
        if {$net eq "NULL"} {
            error "spare_eco: $other/$other_pin is on no net"
        }
    } elseif {[regexp {^apb_\w+$} $net_name]} {
        if {![dict exists $new_nets $net_name]} {
            if {[$block findNet $net_name] ne "NULL"} {
                error "spare_eco: net $net_name is in the layout already"
            }
            dict set new_nets $net_name [odb::dbNet_create $block $net_name]
        }
        set net [dict get $new_nets $net_name]
    } else {
        error "spare_eco: net $net_name is of no known kind"
    }
    lappend targets [list [find_iterm $name $pin] $net]
}

# Every net that gains or loses a pin is routed again
set touched {}
set tie_cuts 0
foreach target $targets {
    lassign $target iterm net
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set driver [lmap other [$old getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
        if {[llength $driver] == 1 && [string match TIELO* [[[lindex $driver 0] getMaster] getName]]} {
            incr tie_cuts
        }

        # Spare cells and their tie nets are kept from the optimizers, and
        # let a pin go only here
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    dict set touched [$net getName] $net
}

# No net of a used spare output may be left without loads, and no spare
# input without a driver
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "spare_eco: net $name has $drivers drivers and $loads loads"
    }
}

# Routing: the router keeps every other wire and routes the changed nets
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/drt_violations.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set violations [detailed_route_num_drvs]

# Held to metal: the same cells, masters, places and orientations
set places_after [cell_places]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend moved $name
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "spare_eco: [llength $moved] cells changed master, place or status, such as [lindex $moved 0]"
}

set used [lsort -unique [lmap line $lines {lindex $line 0}]]
set summary [open $flow_dir/spare_eco_summary.txt w]
puts $summary "cells used [llength $used]"
puts $summary "pins connected [llength $targets]"
puts $summary "tie inputs cut $tie_cuts"
puts $summary "nets added [dict size $new_nets]"
puts $summary "nets routed again [dict size $touched]"
close $summary
puts "spare_eco: [llength $used] cells used, [llength $targets] pins connected, $tie_cuts tie inputs cut, [dict size $new_nets] nets added, [dict size $touched] nets routed again, $violations violations"

write_db $flow_dir/routed.odb
if {$violations} {
    error "spare_eco: $violations violations are left"
}
