# Insertion delay and skew of the core and memory clocks in every mode and corner

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

set skew_limit $clock_skew_limit
set insertion_limit $clock_insertion_limit
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}

read_corner_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

# Extracted wires once the design is routed, placement estimates before
set routed [expr {[[$block findNet clk_core] getWire] ne "NULL"}]
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/clock_report.spef
    read_spef $flow_dir/clock_report.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    get_cells [plain_name $inst]
}]

# A sink's insertion is the arrival of the rising clock edge at its pin,
# midway between the early and the late arrival, so that the derates of
# on-chip variation do not count as skew. It runs from the clock port
# through the controller, whose generated clock carries its master's latency.
set findings 0
set lines {}
foreach {mode domains} $clock_domains_by_mode {
    set_mode $mode
    foreach {domain clock} $domains {
        set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
        foreach macro $macros {
            foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
                if {$clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
                    lappend sinks $pin
                }
            }
        }
        if {[llength $sinks] == 0} {
            error "clock_report: $clock reaches no register in mode $mode"
        }
        foreach corner $timing_corners {
            set earliest 1e9
            set latest -1e9
            set first ""
            set last ""
            foreach pin $sinks {
                with_output_to_variable text {report_arrival -scene ${mode}_$corner -digits 3 $pin}
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    error "clock_report: no arrival of $clock at [get_full_name $pin] in mode $mode"
                }
                set arrival [expr {($early + $late) / 2.0}]
                if {$arrival < $earliest} {
                    set earliest $arrival
                    set first [get_full_name $pin]
                }
                if {$arrival > $latest} {
                    set latest $arrival
                    set last [get_full_name $pin]
                }
            }
            set skew [expr {$latest - $earliest}]
            set verdict pass
            if {$skew > $skew_limit || $latest > $insertion_limit} {
                set verdict FAIL
                incr findings
            }
            set line [format "%-8s %-5s %-5s %6d %10.1f %10.1f %8.1f  %s" \
                $mode $domain $corner [llength $sinks] $earliest $latest $skew $verdict]
            lappend lines $line
            puts "clock_report: $line"
            puts "clock_report:   earliest $first, latest $last"
        }
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# [file tail $::env(CHECK_DB)], $parasitics; limits: skew $skew_limit ps, insertion $insertion_limit ps"
puts $report [format "%-8s %-5s %-5s %6s %10s %10s %8s" mode clock corner sinks "first (ps)" "last (ps)" "skew"]
puts $report [join $lines \n]
close $report

if {$findings} {
    error "clock_report: $findings clocks over the limits of $skew_limit ps skew and $insertion_limit ps insertion"
}
puts "clock_report: pass"
