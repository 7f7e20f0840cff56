# Timing of the clock selects against the clocks that they gate

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "select_timing: $name is not set"
    }
}
foreach name {CHECK_DB CHECK_SPEF} {
    if {![file exists $::env($name)]} {
        error "select_timing: $::env($name) does not exist"
    }
}
set corner $::env(CHECK_CORNER)

# A select must change at least 50 ps after its clock input falls and settle
# 50 ps ahead of the next rise. The arrivals carry no derate or uncertainty,
# and 50 ps covers the 35 ps of setup uncertainty and a 5% derate of the
# path from the falling edge.
set margin_limit 50.0
if {[info exists ::env(SELECT_MARGIN)]} {
    set margin_limit $::env(SELECT_MARGIN)
}

# The modes hold the selects by case analysis, so they are timed in func
# mode of constraints that leave them free (sdc_dir, the base release's)
if {[info exists ::env(SELECT_SDC_DIR)]} {
    set sdc_dir $::env(SELECT_SDC_DIR)
}
set timing_corners [list $corner]
read_corner_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_modes func
read_spef $::env(CHECK_SPEF)
set scene func_$corner

# Early and late arrival of one edge of a clock at a pin, as rise or fall
proc arrival {pin clock edge transition} {
    with_output_to_variable text {report_arrival -scene $::scene -digits 3 [get_pins $pin]}
    set mark [expr {$edge eq "^" ? "\\^" : "v"}]
    set pattern "\\($clock $mark\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "select_timing: no arrival of the [expr {$edge eq "^" ? "rising" : "falling"}] edge of $clock at $pin"
    }
    set pair [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    if {"---" in $pair} {
        error "select_timing: $pin has no [expr {$transition eq "r" ? "rising" : "falling"}] arrival from $clock $edge"
    }
    return $pair
}

# A select follows its clock input's fall and settles before its next rise
# From release 1.5 on, the APB domain's select is of the same kind, on pclk.
# Its B1 carries scan_clk, so B2 is reported against pclk at A1.
set selects {
    u_occ_core u_occ_core/u_out_mux/u_cell clk_core {A2 A1 B2 B1}
    u_occ_mem u_occ_mem/u_out_mux/u_cell clk_mem {A2 A1 B2 B1}
}
if {[info exists ::env(SELECT_APB)] && $::env(SELECT_APB)} {
    lappend selects u_pclk_mux u_pclk_mux/u_cell pclk {A2 A1 B2 A1}
}

set findings 0
set lines {}
foreach {controller cell clock pins} $selects {
    set period [get_property [get_clocks $clock] period]
    foreach {select clock_pin} $pins {
        lassign [arrival $cell/$clock_pin $clock v f] fall_early fall_late
        lassign [arrival $cell/$clock_pin $clock ^ r] rise_early rise_late
        lassign [arrival $cell/$select $clock v r] select_rise_early select_rise_late
        lassign [arrival $cell/$select $clock v f] select_fall_early select_fall_late
        set select_early [expr {min($select_rise_early, $select_fall_early)}]
        set select_late [expr {max($select_rise_late, $select_fall_late)}]
        set after_fall [expr {$select_early - $fall_late}]
        set before_rise [expr {$period + $rise_early - $select_late}]
        # B1 stays low across every change of B2, because the protocol holds
        # scan_clk or scan_en low and the sequencer keeps the capture gate
        # shut (the APB select: scan_clk low), so B2's margins are reported
        # and not judged.
        set verdict pass
        if {$select eq "B2"} {
            set verdict reported
        } elseif {$after_fall < $margin_limit || $before_rise < $margin_limit} {
            set verdict FAIL
            incr findings
        }
        set line [format "%-10s %-4s %-6s %8.1f %8.1f %8.1f %9.1f %9.1f  %s" \
            $controller $select $corner $fall_late $select_early $select_late $after_fall $before_rise $verdict]
        lappend lines $line
        puts "select_timing: $line"
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# [file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SPEF)], corner $corner, times in ps; margins must be at least $margin_limit ps"
puts $report [format "%-10s %-4s %-6s %8s %8s %8s %9s %9s" controller pin corner "clk fall" "sel from" "sel to" "margin f" "margin r"]
puts $report [join $lines \n]
close $report

if {$findings} {
    error "select_timing: $findings selects change within $margin_limit ps of their clock's edges"
}
puts "select_timing: pass"
