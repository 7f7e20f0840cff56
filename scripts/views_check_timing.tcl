# Worst port slack of each port group in one mode at one corner: flat from the
# block's netlist and parasitics, or through its timing model in the views top

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set views_dir $::env(VIEWS_DIR)
set results_dir $::env(VIEWS_RESULTS)
set tag [string tolower [dict get $corner_tags $corner]]

# Port groups: name, direction and ports
set port_groups {
    enq_in      input  {enq_valid enq_desc[*]}
    enq_ready   output {enq_ready}
    deq_in      input  {deq_valid deq_event[*]}
    verdict_out output {verdict_valid verdict_data[*]}
    evict_out   output {evict_valid evict_cmd[*]}
    evict_ready input  {evict_ready}
    cpl_in      input  {cpl_valid cpl_data[*]}
    apb_in      input  {paddr[*] psel penable pwrite pwdata[*]}
    apb_out     output {prdata[*] pready pslverr}
    scan_en     input  {scan_en}
    scan_in     input  {scan_in[*]}
    scan_out    output {scan_out[*]}
}

# Cells and macros at this corner, and their LEF
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {master views} $macro_views {
    read_lef [view_path [lindex $views 0]]
}

# Worst path of a group's ports in one check among the named path groups,
# or an empty list. Paths from port to port (the reset bypass in shift) are
# left out, and a name without a hierarchy separator is a port.
proc worst_path {ports direction check path_groups} {
    set options [list -path_delay $check -group_path_count 1000 -path_group $path_groups]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports {*}$options -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports {*}$options -endpoint_path_count 8]
    }
    set worst {}
    foreach path $paths {
        set inner [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        if {[string first / [get_full_name $inner]] < 0} {
            continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Full report of a flat path, for its common-path credit
proc path_text {path check} {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    with_output_to_variable text {report_checks -from $from -to $to -path_delay $check -format full -digits 4}
    return $text
}

# The arrival of the clock at the block's reference register from which a
# flat path's port delay counts: late for data that arrives at an input
# and for data captured at an output in hold, early otherwise, with the
# common-path credit that the timer gives the path.
proc reference_arrival {path direction check text} {
    if {$direction eq "input"} {
        set clock [get_property $path startpoint_clock]
        set late [expr {$check eq "max"}]
    } else {
        set clock [get_property $path endpoint_clock]
        set late [expr {$check eq "min"}]
    }
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
        error "views_check_timing: $name has no reference register in mode $::mode"
    }
    set pin [lindex $words $at+1]
    with_output_to_variable arrivals {report_arrival -digits 4 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late_arrival]} {
        error "views_check_timing: no rising arrival of $name at [get_full_name $pin]"
    }
    set arrival [expr {$late ? $late_arrival : $early}]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "views_check_timing: no common-path credit in the report of [get_full_name [get_property $path endpoint]]"
    }
    if {$direction eq "input"} {
        return [expr {$arrival - $credit}]
    }
    return [expr {$arrival + $credit}]
}

# The views' constraints of the mode as the top reads them: the clocks
# generated on the block's inner pins give way to their masters, and lines
# that name inner pins, cells or library cells are left out. The inputs'
# driver comes from the views' constraints, which carry the block's own.
proc master_clocks {line masters} {
    set done ""
    while {[regexp -indices {\[get_clocks\s+(\{[^\}]*\}|[^\]\s]+)\]} $line match names]} {
        set mapped {}
        foreach name [string trim [string range $line {*}$names] "{}"] {
            if {[dict exists $masters $name]} {
                set name [dict get $masters $name]
            }
            if {$name ni $mapped} {
                lappend mapped $name
            }
        }
        append done [string range $line 0 [lindex $match 0]-1] "\[get_clocks {$mapped}\]"
        set line [string range $line [lindex $match 1]+1 end]
    }
    return $done$line
}

proc top_constraints {source target} {
    set channel [open $source]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set masters {}
    foreach line [split $text \n] {
        if {[regexp {^\s*create_generated_clock\s.*-name\s+(\S+)\s.*-master_clock\s+(\S+)} $line -> name master]} {
            dict set masters $name $master
        }
    }
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line] || [regexp {get_pins|get_cells|get_lib_cells} $line]} {
            continue
        }
        if {[regexp {^\s*set_clock_uncertainty\s.*\[get_clocks\s+(\S+)\]} $line -> clock] && [dict exists $masters $clock]} {
            continue
        }
        set line [master_clocks $line $masters]
        if {$line ni $kept} {
            lappend kept $line
        }
    }
    if {![llength $kept]} {
        error "views_check_timing: no constraints in $source"
    }
    set channel [open $target w]
    puts $channel "# Derived from $source for the views top"
    puts $channel [join $kept \n]
    close $channel
}

if {$side eq "flat"} {
    # The block alone, with its parasitics read ahead of its own constraints,
    # as sign-off reads them, because the port budgets count from the clock
    # arrival at its registers
    read_verilog $views_dir/$design_top.v
    link_design $design_top
    read_spef $views_dir/${design_top}_[expr {$corner eq "slow" ? "max" : "min"}].spef
    set ::clock_tree_built 1
    read_sdc $sdc_dir/${design_top}_$mode.sdc
} else {
    # The views top, with the block as a macro of its LEF and model
    read_lef $views_dir/$design_top.lef
    read_liberty $views_dir/${design_top}_${mode}_$tag.lib
    read_verilog tests/cases/views_top.v
    link_design views_top
    if {$side eq "view"} {
        # Port delays that count from the clock arrivals the flat run found
        set flat [open $results_dir/${mode}_${tag}_flat.txt]
        foreach line [split [string trim [read $flat]] \n] {
            lassign $line group check bound slack reference
            if {$bound eq "clock"} {
                set ::block_edge($group,$check) $reference
            }
        }
        close $flat

        # The same arrival for each port of a group, as its own worst flat
        # path has it. Ports of one group can launch or capture at registers
        # whose common-path credit differs by some picoseconds, so each
        # port's slack is taken back to its own arrival below.
        set port_edge {}
        set flat [open $results_dir/${mode}_${tag}_flat_ports.txt]
        foreach line [split [string trim [read $flat]] \n] {
            lassign $line group check port reference
            dict set port_edge $group,$check,$port $reference
        }
        close $flat
        read_sdc $views_top_dir/views_top_$mode.sdc
    } else {
        top_constraints $views_dir/${design_top}_$mode.sdc $results_dir/${mode}_${tag}_top.sdc
        read_sdc $results_dir/${mode}_${tag}_top.sdc
    }
}

# Through the views, the worst slack of a group that a clock bounds is taken
# port by port, each moved from the group's clock arrival, which the top's
# port delays count from, to the port's own: later for an input's setup and
# an output's hold, earlier for an input's hold and an output's setup.
proc view_worst_by_port {report group direction patterns check path_groups} {
    set sign [expr {($direction eq "input") == ($check eq "max") ? 1 : -1}]
    set worst ""
    foreach port [get_ports $patterns] {
        set path [worst_path $port $direction $check $path_groups]
        if {$path eq ""} {
            continue
        }
        set name [get_full_name $port]
        if {![dict exists $::port_edge $group,$check,$name]} {
            error "views_check_timing: the flat run has no path for $name in $group $check"
        }
        set slack [expr {[get_property $path slack] + $sign * ($::block_edge($group,$check) - [dict get $::port_edge $group,$check,$name])}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts $report [list $group $check clock - 0.0 - -]
        return
    }
    lassign $worst slack from to
    puts $report [list $group $check clock [format %.2f $slack] 0.0000 $from $to]
    puts [format "views_check_timing: %-8s %-3s %-5s %-12s %-4s %-6s %9.2f  %s -> %s" \
        $::mode $::tag view $group $check clock $slack $from $to]
}

# Worst slack of each group and check, apart for paths that a clock bounds
# and for those that a maximum or minimum delay bounds. Every mode bounds the
# resets so, and has that path group.
set bounds [list clock [lmap clock [all_clocks] {get_name $clock}] delay [list {path delay}]]
set report [open $results_dir/${mode}_${tag}_$side.txt w]
foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    foreach check {max min} {
        foreach {bound path_groups} $bounds {
            if {$side eq "view" && $bound eq "clock"} {
                view_worst_by_port $report $group $direction $patterns $check $path_groups
                continue
            }
            set path [worst_path $ports $direction $check $path_groups]
            if {$path eq ""} {
                puts $report [list $group $check $bound - 0.0 - -]
                continue
            }
            set reference 0.0
            if {$side eq "flat" && $bound eq "clock"} {
                set reference [reference_arrival $path $direction $check [path_text $path $check]]
            }
            set slack [get_property $path slack]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            puts $report [list $group $check $bound [format %.2f $slack] [format %.4f $reference] $from $to]
            puts [format "views_check_timing: %-8s %-3s %-5s %-12s %-4s %-6s %9.2f  %s -> %s" \
                $mode $tag $side $group $check $bound $slack $from $to]
        }
    }
}
close $report

# Each port's clock arrival in the flat run, from its own worst path
if {$side eq "flat"} {
    set listing [open $results_dir/${mode}_${tag}_flat_ports.txt w]
    foreach {group direction patterns} $port_groups {
        foreach check {max min} {
            foreach port [get_ports $patterns] {
                set path [worst_path $port $direction $check [lmap clock [all_clocks] {get_name $clock}]]
                if {$path ne ""} {
                    puts $listing [list $group $check [get_full_name $port] \
                        [format %.4f [reference_arrival $path $direction $check [path_text $path $check]]]]
                }
            }
        }
    }
    close $listing
}
