# Expected scan chain lengths and parities for the scan shift testbench

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_chains.tcl CHAIN_LIST INCLUDE"
    exit 1
}
lassign $argv list_path include_path

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

# Chain list
set listing [open $list_path r]
set chains {}
set current ""
set line_number 0
while {[gets $listing line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+([01])\s*$} $line -> chain domain length parity]} {
        if {[dict exists $chains $chain]} {
            fail "$list_path:$line_number: chain $chain listed twice"
        }
        dict set chains $chain [dict create domain $domain length $length parity $parity elements 0]
        set current $chain
    } elseif {[regexp {^\s+\S+\s*$} $line] && $current ne ""} {
        dict with chains $current {incr elements}
    } else {
        fail "$list_path:$line_number: not a chain header or element: $line"
    }
}
close $listing

# Every chain from 0 up, with as many elements as its header says
set count [dict size $chains]
if {$count == 0} {
    fail "$list_path holds no chain"
}
for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
        fail "$list_path has $count chains but no chain $chain"
    }
    set length [dict get $chains $chain length]
    set elements [dict get $chains $chain elements]
    if {$length != $elements || $length == 0} {
        fail "$list_path: chain $chain states length $length and lists $elements elements"
    }
}

proc field {chains count name format} {
    set values {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend values [format $format [dict get $chains $chain $name]]
    }
    return [join $values ", "]
}

set include [open $include_path w]
puts $include "// Generated from $list_path"
puts $include "localparam int LISTED_CHAINS = $count;"
puts $include "localparam string CHAIN_DOMAIN \[LISTED_CHAINS\] = '{[field $chains $count domain {"%s"}]};"
puts $include "localparam int CHAIN_LENGTH \[LISTED_CHAINS\] = '{[field $chains $count length %d]};"
puts $include "localparam bit CHAIN_PARITY \[LISTED_CHAINS\] = '{[field $chains $count parity %d]};"
close $include
