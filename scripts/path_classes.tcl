# Endpoints under a slack threshold in every mode at one corner, grouped by
# path class, with the count, worst and total slack of each class

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_classes: $name is not set, so the run is refused"
    }
}
foreach name {CHECK_DB CHECK_SPEF} {
    if {![file isfile $::env($name)]} {
        error "path_classes: $name $::env($name) does not exist, so the run is refused"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni $timing_corners} {
    error "path_classes: corner $corner is not one of $timing_corners"
}
# Endpoints with less slack than this (ps) are listed
set threshold [expr {[info exists ::env(CHECK_SLACK)] ? $::env(CHECK_SLACK) : 0.0}]
set path_delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $path_delay]

set timing_corners [list $corner]
read_corner_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_modes $timing_modes
read_spef $::env(CHECK_SPEF)

# Classes: name, start pattern, end pattern; the first match wins. A
# pattern is a glob on the pin name, or port or ram for the kind of pin.
# crossing takes every path whose launch and capture clocks differ.
set path_classes {
    crossing            - -
    port_in             port *
    port_out            * port
    ram_read            ram *
    ram_input           * ram
    controller          u_occ_* *
    controller          * u_occ_*
    dequeue_queue       u_qstate_core/u_deq_pipe/u_queue/* *
    enqueue_queue       u_qstate_core/u_enq_pipe/u_queue/* *
    admission_product   u_qstate_core/u_enq_pipe/s5_rate* *
    admission_product   u_qstate_core/u_enq_pipe/part_* *
    fill_accumulator    * u_qstate_core/delta_sum_q*
    fill_accumulator    * u_qstate_core/fill*
    last_stage          u_qstate_core/* u_qstate_core/*s5_*
    last_stage          u_qstate_core/* u_qstate_core/*s4_total_q*
    lane_word           * u_evict_select/g_lane*
    wheel               * u_evict_select/u_age_wheel/*
    evict_pick          * u_evict_select/u_evict_pick/*
    engine              * u_evict_engine/*
    registers           * u_apb_regs/*
    queue_state         u_qstate_core/* u_qstate_core/*
}
if {[info exists ::env(CHECK_CLASSES)]} {
    source $::env(CHECK_CLASSES)
}

# The class of a path from its start and end pins and clocks: the first
# rule of path_classes whose start and end patterns match
proc path_class {start end launch capture start_kind end_kind} {
    foreach {class start_pattern end_pattern} $::path_classes {
        if {$class eq "crossing"} {
            if {$launch ne $capture && $launch ne "-" && $capture ne "-"} {
                return $class
            }
            continue
        }
        set start_match [expr {$start_pattern eq "port" ? $start_kind eq "port" :
                               $start_pattern eq "ram" ? $start_kind eq "ram" : [string match $start_pattern $start]}]
        set end_match [expr {$end_pattern eq "port" ? $end_kind eq "port" :
                             $end_pattern eq "ram" ? $end_kind eq "ram" : [string match $end_pattern $end]}]
        if {$start_match && $end_match} {
            return $class
        }
    }
    return other
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[string match fakeram* [get_name $cell]] || [string match sram* [get_name $cell]]} {
        return ram
    }
    return cell
}

set report [open $::env(CHECK_REPORT) w]
set listing [open $::env(CHECK_REPORT).endpoints w]
puts $report "# [file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SPEF)], corner $corner ([dict get $corner_tags $corner]), $check, constraints of $sdc_dir"
puts $report "# endpoints with less than $threshold ps of slack, by class; times in ps"
foreach mode $timing_modes {
    set scene ${mode}_$corner
    set ends [find_timing_paths -scenes $scene -path_delay $path_delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$threshold - 1e-3}] -sort_by_slack]
    set classes {}
    foreach end $ends {
        set slack [get_property $end slack]
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start [get_full_name $start_pin]
        set endpoint [get_full_name $end_pin]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
        set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
        set class [path_class $start $endpoint $launch $capture [pin_kind $start_pin] [pin_kind $end_pin]]
        set depth 0
        foreach point [lrange [get_property $end points] 1 end] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr depth
            }
        }
        puts $listing [format "%-8s %-18s %8.1f %3d %-14s %-14s %s -> %s" $mode $class $slack $depth $launch $capture $start $endpoint]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0.0 $slack $start $endpoint $depth]
        }
        lassign [dict get $classes $class] count total worst worst_start worst_end worst_depth
        dict set classes $class [list [incr count] [expr {$total + min($slack, 0.0)}] $worst $worst_start $worst_end $worst_depth]
    }
    puts $report ""
    puts $report "$mode, $check, $corner: [llength $ends] endpoints"
    puts $report [format "%-18s %7s %9s %10s %5s  %s" class ends worst total depth "worst path"]
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count total worst worst_start worst_end worst_depth
        puts $report [format "%-18s %7d %9.1f %10.1f %5d  %s -> %s" $class $count $worst $total $worst_depth $worst_start $worst_end]
    }
}
close $listing
close $report
puts "path_classes: written to $::env(CHECK_REPORT)"
