# Scan chains stitched by location within each clock domain, scan enables and port buffers

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $flow_dir/placed.odb
read_sdc $sdc_dir/${design_top}_shift.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Takes out a tie or buffer that drives nothing any more, and what fed it
proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input ""
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$input ne "" && $input ne "NULL"} {
            remove_if_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domain of each scan flop
set root_domain {}
foreach {domain root} $scan_domain_roots {
    set inst [$block findInst [string map {/ \\/} $root]]
    if {$inst eq "NULL"} {
        error "clock root $root not found"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set root_domain [[$iterm getNet] getName] $domain
        }
    }
}

proc clock_domain {net} {
    set start [$net getName]
    if {[dict exists $::net_domain $start]} {
        return [dict get $::net_domain $start]
    }
    set domain ""
    while {$net ne "NULL"} {
        if {[dict exists $::root_domain [$net getName]]} {
            set domain [dict get $::root_domain [$net getName]]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    dict set ::net_domain $start $domain
    return $domain
}

set net_domain {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan flop [plain_name $inst] has a clock from no domain root"
    }
    dict lappend flops $domain $inst
}
dict for {domain members} $flops {
    puts "scan_stitch: domain $domain, [llength $members] scan flops"
}

# Output buffers first, so that each scan_out already has the buffer that
# the chain's last flop will drive. A controller chain starts from the net
# that this buffer took from the controller.
buffer_ports -outputs

proc port_buffer {port} {
    set buffer [[driver_of [[[ord::get_db_block] findBTerm $port] getNet]] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port has no buffer"
    }
    return $buffer
}

set heads {}
set chain_domain {}
set chain_first {}
foreach {chain domain controller} $scan_controller_chains {
    set register ""
    foreach inst [$block getInsts] {
        if {[string match "$controller/cfg_q*" [plain_name $inst]]} {
            set register $inst
        }
    }
    if {$register eq ""} {
        error "no control register in $controller"
    }
    dict set heads $chain [[[port_buffer "scan_out\[$chain\]"] findITerm A] getNet]
    dict set chain_domain $chain $domain
    dict set chain_first $chain $register
}

# Chains per domain, so that the longest chain is as short as it can be
set chains_of {}
set elements {}
dict for {domain members} $flops {
    dict set chains_of $domain 0
    dict set elements $domain [llength $members]
}
dict for {chain domain} $chain_domain {
    dict incr chains_of $domain
    dict incr elements $domain
}
dict for {domain count} $chains_of {
    if {$count == 0} {
        dict set chains_of $domain 1
    }
}
while {[tcl::mathop::+ {*}[dict values $chains_of]] < $scan_chains} {
    set longest ""
    set most 0
    dict for {domain count} $chains_of {
        set length [expr {int(ceil(double([dict get $elements $domain]) / $count))}]
        if {$length > $most} {
            set most $length
            set longest $domain
        }
    }
    dict incr chains_of $longest
}

# Chain numbers: a domain with a controller chain takes the free numbers
# nearest to it, so that each domain's chains sit together
set free {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $chain_domain $chain]} {
        lappend free $chain
    }
}
set numbers {}
foreach {chain domain controller} $scan_controller_chains {
    dict lappend numbers $domain $chain
    set by_distance [lsort -integer -index 1 [lmap number $free {list $number [expr {abs($number - $chain)}]}]]
    set taken [lmap pair [lrange $by_distance 0 [dict get $chains_of $domain]-2] {lindex $pair 0}]
    dict lappend numbers $domain {*}$taken
    set free [lmap number $free {expr {$number in $taken ? [continue] : $number}}]
}
dict for {domain count} $chains_of {
    if {[dict exists $numbers $domain]} continue
    dict set numbers $domain [lrange $free 0 $count-1]
    set free [lrange $free $count end]
}

# Each domain is cut into strips of equal length from west to east. A chain
# runs north through the west half of its strip and back south through the
# east half, snaking across bands, so both ends lie near the south pins.
set band [dbu $scan_band_height]
set order {}
dict for {domain members} $flops {
    set count [dict get $chains_of $domain]
    set total [dict get $elements $domain]
    set sorted [lsort -integer -index 1 [lmap inst $members {list $inst {*}[centre $inst]}]]

    # The controller chain takes the strip that holds its register
    set lengths {}
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend lengths [expr {$total / $count + ($strip < $total % $count)}]
    }
    set strip_chain [lrepeat $count ""]
    foreach chain [dict get $numbers $domain] {
        if {![dict exists $chain_first $chain]} continue
        set x [lindex [centre [dict get $chain_first $chain]] 0]
        set west [llength [lmap item $sorted {expr {[lindex $item 1] < $x ? 1 : [continue]}}]]
        set strip [expr {min($count - 1, $west * $count / [llength $sorted])}]
        while {[lindex $strip_chain $strip] ne ""} {
            set strip [expr {($strip + 1) % $count}]
        }
        lset strip_chain $strip $chain
        lset lengths $strip [expr {[lindex $lengths $strip] - 1}]
    }
    set others [lmap chain [dict get $numbers $domain] {expr {[dict exists $chain_first $chain] ? [continue] : $chain}}]
    for {set strip 0} {$strip < $count} {incr strip} {
        if {[lindex $strip_chain $strip] eq ""} {
            lset strip_chain $strip [lindex $others 0]
            set others [lrange $others 1 end]
        }
    }

    set start 0
    foreach length $lengths chain $strip_chain {
        set strip [lrange $sorted $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {[llength $strip] / 2}]
        set path {}
        foreach part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] direction {north south} {
            set keyed [lmap item $part {
                lassign $item inst x y
                set row [expr {$y / $band}]
                if {$direction eq "south"} {
                    set row [expr {-$row}]
                }
                list $inst $row [expr {$row % 2 ? -$x : $x}]
            }]
            foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
                lappend path [lindex $item 0]
            }
        }
        dict set order $chain $path
        dict set chain_domain $chain $domain
    }
}

# Stitch: each scan input takes the inverted output of the flop before
set links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[dict exists $heads $chain]} {
        set previous [dict get $heads $chain]
    } else {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    foreach inst [dict get $order $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[incr links]"]
            $output connect $previous
        }
    }

    # The port buffer drops what held scan_out low before
    set buffer [port_buffer "scan_out\[$chain\]"]
    set old_input [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {![dict exists $heads $chain]} {
        remove_if_unloaded $old_input
    }
    [$buffer findITerm A] connect $previous
}

# Test enables of the clock gates, so that every gate is open while scan_en
# shifts. The controllers' own gates stay as the RTL ties them.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set gates 0
set clock_gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [plain_name $inst] in $scan_gates_kept} continue
    set inst
}]
foreach inst $clock_gates {
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$old ne "NULL"} {
        remove_if_unloaded $old
    }
    incr gates
}
puts "scan_stitch: $gates clock gates opened by $scan_enable_port"

# Input buffers, now that every scan_in has a load, then a buffer tree for
# scan_en and the long links. The shift constraints leave scan_en free, so
# it is repaired like any input.
buffer_ports -inputs
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Chains as the scan shift simulation needs them: traced back from each
# scan_out through buffers and inverters, with the inversions counted
proc trace_back {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $inverted]
        }
        set inst [$driver getInst]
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

set listing [open $flow_dir/chains.txt w]
puts $listing "# chain domain length parity, then the elements from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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
    if {[llength $names] != [llength [dict get $order $chain]]} {
        error "chain $chain traces back to [llength $names] of [llength [dict get $order $chain]] flops"
    }
    # A controller's register drives its QN through an inverter to the chain
    if {[dict exists $chain_first $chain]} {
        if {$inst ne [dict get $chain_first $chain]} {
            error "chain $chain does not start at its controller's register"
        }
        set names [linsert $names 0 [plain_name $inst]]
        if {[$inst findITerm QN] ne "NULL"} {
            incr parity
        }
    }
    set parity [expr {$parity % 2}]
    puts $listing "chain $chain [dict get $chain_domain $chain] [llength $names] $parity"
    foreach name $names {
        puts $listing "  $name"
    }
    puts "scan_stitch: chain $chain, [dict get $chain_domain $chain], [llength $names] elements, parity $parity"
}
close $listing

write_db $flow_dir/stitched.odb
write_def $flow_dir/stitched.def
write_verilog -remove_cells $tap_cell $flow_dir/stitched.v
