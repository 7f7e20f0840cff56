# Scan flops: each flop becomes its scan twin in place

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]

# The twin takes the flop's name and nets. Until the chains are stitched,
# scan data follows the functional data, so the swap changes no function.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        if {[[$inst getMaster] isSequential]} {
            incr kept
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept sequential cells kept"

global_connect

write_db $flow_dir/scan.odb
