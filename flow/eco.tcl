# Functional ECO on the routed database of the frozen release: the changed
# registers take their cones from the patched netlist, the gates that then
# drive nothing go, new registers join a clock leaf and a scan chain of
# their own domain, and only new cells are placed and changed nets routed

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $::env(ECO_START)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]

# Names as the database keeps them, with the separator and brackets escaped
proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [plain_name $inst] has no pin $pin"
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]
          && ![string match {ICG*} [$master getName]] && ![string match {D?L*} [$master getName]]
          && [$master getName] ne $::tap_cell}
}

proc is_placed {inst} {
    expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}
}

proc loads {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Fill leaves with the frozen layout's routes and placement, and the
# router keeps its grid for the nets that change
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
global_route -start_incremental

# New cells and nets take a prefix of their own, which a later ECO on this
# layout must change so that its names stay apart
if {[info exists ::env(ECO_PREFIX)]} {
    set eco_prefix $::env(ECO_PREFIX)
} else {
    set eco_prefix eco
}

# Input ports read for the first time take a buffer, as every port has
set eco_buffer BUFx2_ASAP7_75t_R
set port_nets {}
proc port_net {port} {
    if {[dict exists $::port_nets $port]} {
        return [dict get $::port_nets $port]
    }
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set buffered ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$buffered eq "" && [loads $net] > 0} {
        # A port under case analysis in every mode, such as test_mode, has
        # no buffer, and the new loads join its net
        puts "eco: port $port has no input buffer, and its net takes the new loads"
        set buffered $net
    }
    if {$buffered eq ""} {
        set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_buffer] [db_name "${::eco_prefix}_input_$port"]]
        set buffered [odb::dbNet_create $::block [db_name "${::eco_prefix}_net_input_$port"]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lappend ::new_insts $buffer
        puts "eco: input buffer on $port"
    }
    dict set ::port_nets $port $buffered
    return $buffered
}

# New registers, as scan flops from the start, except those that the flow
# keeps off the chains
proc stays_plain {name} {
    foreach pattern $::scan_plain_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set new_insts {}
set new_registers {}
set plain_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master data output_pin output_net clock
    if {[stays_plain $name]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
        lappend new_insts $inst
        dict set plain_registers $name [list $inst $data $output_pin $output_net $clock]
        continue
    }
    set twin ""
    foreach {plain scan} $scan_twins {
        if {[regexp "^${plain}x(\[0-9\]+)_ASAP7_75t_(\[A-Z\]+)\$" $master -> size vt]} {
            set twin ${scan}x${size}_ASAP7_75t_$vt
        }
    }
    if {$twin eq ""} {
        error "eco: no scan twin of $master for $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
    lappend new_insts $inst
    dict set new_registers $name [list $inst $data $output_pin $output_net $clock]
}

# Nets of the cones: built by a new cell or register, or found in the layout
set cone_nets {}
proc cone_net {net} {
    if {[dict exists $::cone_nets $net]} {
        return [dict get $::cone_nets $net]
    }
    set source [dict get $::eco_nets $net]
    set kind [lindex $source 0]
    switch $kind {
        cell - new_register {
            set found [odb::dbNet_create $::block [db_name "${::eco_prefix}_net_[incr ::eco_net_count]"]]
        }
        port {
            set found [port_net [lindex $source 1]]
        }
        register - instance {
            lassign $source kind name pin
            set found [pin_net [find_inst $name] $pin]
            if {$found eq "NULL"} {
                error "eco: $name/$pin drives no net in the layout"
            }
        }
        default {
            error "eco: net $net has an unknown source $source"
        }
    }
    dict set ::cone_nets $net $found
    return $found
}
set eco_net_count 0

# Cone cells, named after the patched netlist's gates with a prefix of their own
foreach entry $eco_cells {
    lassign $entry name master connections
    set path [file dirname $name]
    set leaf [file tail $name]
    set new_name [expr {$path eq "." ? "${eco_prefix}_$leaf" : "$path/${eco_prefix}_$leaf"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $new_name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $new_name of $master"
    }
    lappend new_insts $inst
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [cone_net $net]
    }
}

# Changed registers take the new cone at their data pin
set old_data_nets {}
set changed_count 0
foreach {name data} $eco_changed_registers {
    set inst [find_inst $name]
    set iterm [$inst findITerm D]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $data]
    incr changed_count
}

# Pins of placed cells that take a new driver
if {![info exists eco_changed_pins]} {
    set eco_changed_pins {}
}
foreach {name pin net} $eco_changed_pins {
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $net]
    incr changed_count
}

# New registers: data, output, and the clock leaf and scan enable of the
# nearest register of the same clock, once the cells have places
dict for {name fields} $new_registers {
    lassign $fields inst data output_pin output_net clock
    [$inst findITerm D] connect [cone_net $data]
    if {$output_net ne "" && [dict exists $eco_nets $output_net]} {
        [$inst findITerm QN] connect [cone_net $output_net]
    } else {
        [$inst findITerm QN] connect [odb::dbNet_create $block [db_name "${eco_prefix}_net_[incr eco_net_count]"]]
    }
}

# Plain registers take the clock net of a cell that the cone file names for
# their clock, or else that of a plain register of the same clock
dict for {name fields} $plain_registers {
    lassign $fields inst data output_pin output_net clock
    [$inst findITerm D] connect [cone_net $data]
    [$inst findITerm $output_pin] connect [cone_net $output_net]
    set clock_net ""
    if {[info exists eco_clock_sources] && [dict exists $eco_clock_sources $clock]} {
        lassign [dict get $eco_clock_sources $clock] source_name source_pin
        set clock_net [pin_net [find_inst $source_name] $source_pin]
    }
    foreach sibling [expr {$clock_net eq "" ? [dict get $eco_clock_groups $clock] : {}}] {
        set other [$block findInst $sibling]
        if {$other ne "NULL" && [$other findITerm SI] eq "NULL"} {
            set clock_net [pin_net $other CLK]
            break
        }
    }
    if {$clock_net eq "" || $clock_net eq "NULL"} {
        error "eco: no plain register shares the clock of $name"
    }
    [$inst findITerm CLK] connect $clock_net
}

# Dead gates: every logic cell whose outputs no longer drive anything, from
# the given nets back
set removed {}
set destroyed {}
proc sweep {queue} {
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $::destroyed $net] || [loads $net] > 0} {
            continue
        }
        set source [driver $net]
        if {$source eq ""} {
            continue
        }
        set inst [$source getInst]
        if {![is_logic $inst] || [$inst isDoNotTouch]} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed [plain_name $inst]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            drop_if_empty $output
        }
        lappend queue {*}$inputs
    }
}

proc drop_if_empty {net} {
    if {$net ne "NULL" && ![dict exists $::destroyed $net]
            && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set ::destroyed $net 1
        odb::dbNet_destroy $net
    }
}

sweep $old_data_nets

# A buffer whose output reaches only scan inputs, as a hold buffer of a
# chain link does
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [[pin_net $inst Y] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] ne "SI" && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Registers that the patched RTL no longer has leave their scan chain,
# which closes around them, and their cones follow as dead gates
set removed_registers {}
set removed_register_nets {}
set unchained 0
foreach name $eco_removed_registers {
    set inst [find_inst $name]

    # Its own cone goes first, since it may hold the register's feedback
    set data [pin_net $inst D]
    [$inst findITerm D] disconnect
    sweep [list $data]
    if {[$inst findITerm SI] ne "NULL"} {
        incr unchained
        set link [pin_net $inst SI]
        foreach iterm [[pin_net $inst QN] getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getName] ne "SI" && ![scan_only $iterm]} {
                    error "eco: removed register $name still drives [plain_name [$iterm getInst]]"
                }
                $iterm disconnect
                $iterm connect $link
                lappend removed_register_nets $link
            }
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        drop_if_empty $net
        if {![dict exists $destroyed $net]} {
            lappend removed_register_nets $net
        }
    }
    lappend removed_registers $name
}
set removed [lsort -unique [concat $removed $removed_registers]]

# First places: the mean of the placed pins that each new cell connects
# to, taken again a few times so that cells with only new neighbours follow
set placed_set {}
foreach inst $new_insts {
    $inst setPlacementStatus NONE
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![is_placed $neighbour]} {
                    continue
                }
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced [lmap inst $new_insts {expr {[is_placed $inst] ? [continue] : [plain_name $inst]}}]
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells have no placed neighbour, such as [lindex $unplaced 0]"
}

# Clock leaf and scan enable from a register of the same clock nearby. Of
# the twelve nearest scan flops, the new register takes the leaf that has
# gained the fewest sinks so far, so that no leaf buffer takes them all.
set leaf_candidates 12
set scan_flops_of {}
set scan_clocks [lsort -unique [lmap fields [dict values $new_registers] {lindex $fields 4}]]
dict for {clock names} $eco_clock_groups {
    if {$clock ni $scan_clocks} {
        continue
    }
    set flops {}
    foreach name $names {
        set other [$block findInst $name]
        if {$other ne "NULL" && [$other findITerm SI] ne "NULL"} {
            lappend flops [list $other {*}[centre $other]]
        }
    }
    if {![llength $flops]} {
        error "eco: no scan flop is on clock $clock"
    }
    dict set scan_flops_of $clock $flops
}

set leaf_added {}
set leaf_of {}
set scan_inserted {}
dict for {name fields} $new_registers {
    lassign $fields inst data output_pin output_net clock
    lassign [centre $inst] x y
    set by_distance [lsort -integer -index 1 [lmap flop [dict get $scan_flops_of $clock] {
        lassign $flop other ox oy
        list $other [expr {abs($ox - $x) + abs($oy - $y)}]
    }]]
    set sibling ""
    set fewest 0
    foreach pair [lrange $by_distance 0 [expr {$leaf_candidates - 1}]] {
        set other [lindex $pair 0]
        set leaf [pin_net $other CLK]
        set added [expr {[dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0}]
        if {$sibling eq "" || $added < $fewest} {
            set sibling $other
            set fewest $added
        }
    }
    set leaf [pin_net $sibling CLK]
    dict incr leaf_added $leaf
    dict lappend leaf_of $leaf $inst
    [$inst findITerm SE] connect [pin_net $sibling SE]

    # Into the chain just ahead of that flop
    set link [pin_net $sibling SI]
    [$inst findITerm SI] connect $link
    [$sibling findITerm SI] disconnect
    [$sibling findITerm SI] connect [pin_net $inst QN]
    lappend scan_inserted [list $name [plain_name $sibling]]
}

# A leaf that would gain more than a few sinks keeps its own and gets a copy
# of its buffer, fed from the same net, for the new registers. Its arrival
# then stays that of the leaf's level, where one buffer with all of them
# would arrive tens of picoseconds late.
set leaf_cap 4
set clock_buffers 0
set clock_nets {}
dict for {leaf insts} $leaf_of {
    set source [driver $leaf]
    set master [expr {$source eq "" ? "" : [[[$source getInst] getMaster] getName]}]
    if {[llength $insts] > $leaf_cap && [string match BUF* $master]} {
        set buffer [odb::dbInst_create $block [$db findMaster $master] [db_name "${eco_prefix}_clkbuf_[incr clock_buffers]"]]
        set new_leaf [odb::dbNet_create $block [db_name "${eco_prefix}_clknet_$clock_buffers"]]
        $new_leaf setSigType CLOCK
        set upper [[[$source getInst] findITerm A] getNet]
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $new_leaf
        set xs [lmap inst $insts {lindex [centre $inst] 0}]
        set ys [lmap inst $insts {lindex [centre $inst] 1}]
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        lappend clock_nets $upper
        set leaf $new_leaf
    }
    foreach inst $insts {
        [$inst findITerm CLK] connect $leaf
    }
    lappend clock_nets $leaf
}
if {[dict size $leaf_added]} {
    puts "eco: new registers on [dict size $leaf_added] clock leaves, at most [tcl::mathfunc::max {*}[dict values $leaf_added]] on one, $clock_buffers leaf buffers added"
}
if {[dict size $plain_registers]} {
    puts "eco: [dict size $plain_registers] plain registers added"
}
puts "eco: $changed_count registers changed, [dict size $new_registers] added, [llength $removed_registers] removed, [llength $eco_cells] cone cells, [llength $removed] cells removed"

# Only new cells move: the rest is locked while the placer legalizes
set new_set {}
foreach inst $new_insts {
    dict set new_set $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
check_placement -verbose

# Timing on estimated wires, and repair of the new paths. Frozen cells keep
# their size and stay locked, because repair's own legalizer moves unlocked
# neighbours by a site. Repair may buffer any net.
estimate_parasitics -placement
report_scenes eco_placed

set frozen {}
set frozen_set {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst]} {
        dict set frozen_set $inst 1
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend frozen $inst
        }
    }
}
repair_design
set setup_failing 0
foreach scene [get_scenes] {
    if {[worst_slack -max -scene [get_name $scene]] < 0} {
        set setup_failing 1
    }
}
if {$setup_failing} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $frozen {
    $inst setDoNotTouch 0
}

# Repair's buffers are placed with the rest still locked
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net with a pin on a new cell, or that lost one, is routed again
set added {}
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_set $inst]} {
        continue
    }
    lappend added [plain_name $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach pair $scan_inserted {
    set net [pin_net [find_inst [lindex $pair 1]] SI]
    dict set touched [$net getName] $net
}
foreach net [concat $clock_nets $removed_register_nets] {
    if {![dict exists $destroyed $net]} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_grt

detailed_route -output_drc $flow_dir/drt_violations.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"

# What the ECO did, for the run record and the sign-off configuration
set summary [open $flow_dir/eco_summary.txt w]
puts $summary "registers changed $changed_count"
puts $summary "registers added [dict size $new_registers]"
puts $summary "cone cells [llength $eco_cells]"
puts $summary "cells added [llength $added]"
puts $summary "cells removed [llength $removed]"
puts $summary "nets routed again [dict size $touched]"
close $summary
set listing [open $flow_dir/eco_removed.txt w]
puts $listing [join $removed \n]
close $listing
set listing [open $flow_dir/eco_scan.txt w]
foreach pair $scan_inserted {
    puts $listing [join $pair " ahead of "]
}
close $listing
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets routed again"

# Chains as the scan shift simulation needs them, traced back from each
# scan_out through buffers and inverters with the inversions counted
proc trace_back {net} {
    set inverted 0
    while 1 {
        set source [driver $net]
        if {$source eq ""} {
            return [list "" $inverted]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inverted
        } else {
            return [list $inst $inverted]
        }
    }
}

set frozen_chains {}
set chain_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\w+) (\d+) (\d+)} $line -> chain domain length parity]} {
        dict set frozen_chains $chain [list $domain $length]
    }
}
close $chain_file
set inserted_into 0
set listing [open $flow_dir/chains.txt w]
puts $listing "# chain domain length parity, then the elements from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $frozen_chains $chain] domain frozen_length
    set names {}
    set parity 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        lassign [trace_back $net] inst inverted
        incr parity $inverted
        if {$inst eq "" || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} break
        set names [linsert $names 0 [plain_name $inst]]
        incr parity
        set net [[$inst findITerm SI] getNet]
    }
    # A controller's register drives its QN through an inverter to the chain
    if {$inst ne "" && [string match DFF* [[$inst getMaster] getName]]} {
        set names [linsert $names 0 [plain_name $inst]]
        if {[$inst findITerm QN] ne "NULL"} {
            incr parity
        }
    }
    set parity [expr {$parity % 2}]
    puts $listing "chain $chain $domain [llength $names] $parity"
    foreach name $names {
        puts $listing "  $name"
    }
    puts "eco: chain $chain, $domain, [llength $names] elements ([expr {[llength $names] - $frozen_length}] new), parity $parity"
    incr inserted_into [expr {[llength $names] - $frozen_length}]
}
close $listing
if {$inserted_into != [llength $scan_inserted] - $unchained} {
    error "eco: the chains grew by $inserted_into flops, but [llength $scan_inserted] were inserted and $unchained taken out"
}

write_db $flow_dir/routed.odb
if {$violations} {
    error "eco: $violations violations are left"
}
