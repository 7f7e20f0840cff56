# Clock arrival at the roots and registers of every clock, for the top level's tree

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

read_corner_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes $timing_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

if {[[$block findNet clk_core] getWire] eq "NULL"} {
    error "clock_arrival: [file tail $::env(CHECK_DB)] is not routed"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/clock_arrival.spef
read_spef $flow_dir/clock_arrival.spef

# Roots: the controllers' output muxes and the APB clock mux
set root_pins {}
foreach {domain cell} $scan_domain_roots {
    lappend root_pins $cell [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}

# Rising-edge registers, without macros and clock gates, as the port budgets
# count them. A register belongs to each clock whose rising edge reaches it,
# and its arrival is midway between early and late.
proc arrivals {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

set lines {}
foreach mode $timing_modes {
    set_mode $mode
    set sinks {}
    foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        lappend sinks $pin
    }
    foreach corner $timing_corners {
        set scene ${mode}_$corner
        set times {}
        foreach pin $sinks {
            set found [arrivals $pin $scene]
            if {[dict size $found] == 0} {
                error "clock_arrival: no rising clock edge at [get_full_name $pin] in scene $scene"
            }
            dict for {clock time} $found {
                dict lappend times $clock $time
            }
        }
        foreach clock [lsort [dict keys $times]] {
            set values [dict get $times $clock]
            set roots {}
            foreach {cell pin} $root_pins {
                set found [arrivals $pin $scene]
                if {[dict exists $found $clock]} {
                    lappend roots [format "%s %.1f" $cell [dict get $found $clock]]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-8s %-15s %-5s %6d %8.1f %8.1f %8.1f  %s" $mode $clock $corner [llength $values] \
                [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
                [expr {[llength $roots] ? [join $roots ", "] : "-"}]]
            lappend lines $line
            puts "clock_arrival: $line"
        }
    }
}
if {[llength $lines] == 0} {
    error "clock_arrival: no clock reaches a register"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# [file tail $::env(CHECK_DB)], extracted; arrival of the rising edge from the clock port, midway between early and late, in ps"
puts $report [format "%-8s %-15s %-5s %6s %8s %8s %8s  %s" mode clock corner sinks earliest mean latest "at the roots"]
puts $report [join $lines \n]
close $report
puts "clock_arrival: [llength $lines] rows"
