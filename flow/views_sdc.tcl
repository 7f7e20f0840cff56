# Hand-off constraints of one mode, with every figure written out

source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set sdc_file [file normalize $sdc_dir/${design_top}_$mode.sdc]
set constraints_root [file normalize constraints]
set this_script [file normalize [info script]]

# Both corners, because a port budget is written against the clock arrival
# of the corner at which it binds
define_corners slow fast
foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $flow_dir/final.odb
read_spef -corner slow $views_dir/${design_top}_max.spef
read_spef -corner fast $views_dir/${design_top}_min.spef

# The constraints as sign-off reads them, with propagated clocks and the
# BUFx4 driver on every input. Unlike the timing models, the clock arrivals
# below then hold the driver's delay on the clock port, as the block's own
# port paths do. Leaving the driver out would give the top some 10 ps of
# setup slack at SS that the block does not have.
set ::clock_tree_built 1

# Every constraint command of the mode's files is recorded with the file and
# line it stands on, and then run. Calls from code outside the constraints
# folder, such as the sign-off command's SDC procedures, run unrecorded.
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_case_analysis set_logic_zero set_logic_one set_disable_timing set_sense
    set_input_delay set_output_delay set_driving_cell set_input_transition set_load
    set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow
    set_min_pulse_width set_data_check set_ideal_network group_path
}
set recorded {}

proc record_constraint {command arguments} {
    set site {}
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::this_script} {
            set site [list [file normalize [dict get $frame file]] [dict get $frame line]]
            break
        }
    }
    if {[string match $::constraints_root/* [lindex $site 0]]} {
        lappend ::recorded [list $command $site $arguments]
    }
    uplevel #0 [list ::unrecorded_$command {*}$arguments]
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::unrecorded_$command
    proc ::$command {args} "record_constraint $command \$args"
}

# A constraint command that is not recorded would be lost from the hand-off
# copy, so any other command of that kind in the constraints stops the run.
foreach file [glob $constraints_root/*.sdc $constraints_root/*/*.sdc] {
    set number 0
    foreach line [split [read [set channel [open $file]]] \n] {
        incr number
        if {[regexp {^\s*((?:set|create|group|reset|remove)_\w+)} $line -> word] && $word ni $constraint_commands} {
            error "views_sdc: [file tail $file] line $number: $word is not recorded"
        }
    }
    close $channel
}

source $sdc_file

# The port loads were set after the parasitics, which are read again so
# that the arrivals below are timed with them
read_spef -corner slow $views_dir/${design_top}_max.spef
read_spef -corner fast $views_dir/${design_top}_min.spef

# Clocks by name: the master of each generated clock, and the port of each
# clock defined on one
set masters {}
set clock_ports {}
foreach entry $recorded {
    lassign $entry command site arguments
    set name [lindex $arguments [lsearch -exact $arguments -name]+1]
    if {$command eq "create_generated_clock"} {
        dict set masters $name [lindex $arguments [lsearch -exact $arguments -master_clock]+1]
    } elseif {$command eq "create_clock"} {
        dict set clock_ports $name [get_full_name [lindex $arguments end]]
    }
}

proc port_clock {clock} {
    while {[dict exists $::masters $clock]} {
        set clock [dict get $::masters $clock]
    }
    return $clock
}

# Arrival of a clock's rising edge at a register pin in one scene, early or
# late, in ps after the edge at the clock port
proc register_arrival {pin clock scene side} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views_sdc: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    set $side
}

# Objects as SDC queries. A port list that holds a whole bus names it with
# a wildcard.
proc port_names {ports} {
    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]
            && [llength [dict get $buses $base]] == [llength [get_ports -quiet "$base\[*\]"]]} {
            if {"$base\[*\]" ni $written} {
                lappend written "$base\[*\]"
            }
        } else {
            lappend written $name
        }
    }
    return $written
}

proc same_names {objects others} {
    expr {[lsort [lmap object $objects {get_full_name $object}]] eq [lsort [lmap object $others {get_full_name $object}]]}
}

proc query {objects} {
    set kinds [lsort -unique [lmap object $objects {sta::object_type $object}]]
    if {[llength $kinds] != 1} {
        error "views_sdc: a list of mixed objects ($kinds)"
    }
    switch [lindex $kinds 0] {
        Port {
            if {[same_names $objects [all_inputs]]} {
                return {[all_inputs]}
            }
            if {[same_names $objects [all_outputs]]} {
                return {[all_outputs]}
            }
            return "\[get_ports [braced [port_names $objects]]\]"
        }
        Pin {
            return "\[get_pins [braced [lmap object $objects {get_full_name $object}]]\]"
        }
        Instance {
            return "\[get_cells [braced [lmap object $objects {get_full_name $object}]]\]"
        }
        Net {
            return "\[get_nets [braced [lmap object $objects {get_full_name $object}]]\]"
        }
        Clock {
            if {[same_names $objects [all_clocks]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks [braced [lmap object $objects {get_name $object}]]\]"
        }
        LibertyCell {
            return "\[get_lib_cells [braced [lmap object $objects {string cat */ [get_name $object]}]]\]"
        }
        default {
            error "views_sdc: no query for [lindex $kinds 0] objects"
        }
    }
}

proc braced {names} {
    set names [lsort -dictionary -unique $names]
    if {[llength $names] == 1 && ![regexp {[][\s{}\\$]} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names " "]}"
}

proc is_object {word} {
    regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]
}

proc written_arguments {arguments} {
    set words {}
    foreach argument $arguments {
        if {$argument ne "" && [is_object $argument]} {
            lappend words [query $argument]
        } elseif {$argument eq "" || [regexp {[\s{}\[\]$\\;"]} $argument]} {
            lappend words "{$argument}"
        } else {
            lappend words $argument
        }
    }
    join $words " "
}

# A budget that counts from a reference register, the one that the
# constraints pick at the mean clock arrival of the port registers, is
# written against the edge at the clock port, with that register's arrival
# added in. The file has one figure for all corners, so a -max bound takes
# the arrival at the slow corner, where setup is signed off, and a -min bound
# the one at the fast corner, each early or late as the timer takes it there.
# The comment gives the other corner's arrival. Hold at the slow corner is
# then read pessimistically at the inputs and optimistically at the outputs,
# by the difference of the two arrivals.
#
# Note that a set_max_delay with -ignore_clock_latency that ends at an output
# now counts the output's figure with the arrival in it, so such a bound is
# looser by the arrival than in the constraints (the reset paths to the
# outputs in the test modes, and scan_out outside shift).
proc budget_lines {command arguments} {
    set objects [lindex $arguments end]
    set delay [lindex $arguments end-1]
    set options [lrange $arguments 0 end-2]
    set clock ""
    set pin ""
    set sides {}
    set flags {}
    for {set i 0} {$i < [llength $options]} {incr i} {
        set word [lindex $options $i]
        switch -- $word {
            -clock {
                set clock [lindex $options [incr i]]
            }
            -reference_pin {
                set pin [lindex $options [incr i]]
            }
            -max - -min {
                lappend sides $word
            }
            default {
                lappend flags $word
            }
        }
    }
    if {$pin eq ""} {
        return [list "$command [written_arguments $arguments]"]
    }
    if {$sides eq ""} {
        set sides {-max -min}
    }

    set source [port_clock $clock]
    set lines {}
    foreach side $sides {
        if {($command eq "set_input_delay") == ($side eq "-max")} {
            set edge late
        } else {
            set edge early
        }
        set slow [register_arrival $pin $clock slow $edge]
        set fast [register_arrival $pin $clock fast $edge]
        if {$side eq "-max"} {
            set arrival $slow
            set corners [format "at SS (%.1f ps at FF)" $fast]
        } else {
            set arrival $fast
            set corners [format "at FF (%.1f ps at SS)" $slow]
        }
        if {$command eq "set_input_delay"} {
            set written [format %.1f [expr {$delay + $arrival}]]
            set relation after
        } else {
            set written [format %.1f [expr {$delay - $arrival}]]
            set relation before
        }
        lappend lines [format "# %s ps %s the mean clock arrival at the port registers, %.1f ps after the rising edge at %s %s" \
            $delay $relation $arrival [dict get $::clock_ports $source] $corners]
        lappend lines [join [list $command -clock $source $side $written {*}$flags [query $objects]] " "]
    }
    return $lines
}

# The comment that a command falls under: the block of comment lines above
# the paragraph it stands in
proc source_lines {file} {
    if {![dict exists $::source_text $file]} {
        set channel [open $file]
        dict set ::source_text $file [split [read $channel] \n]
        close $channel
    }
    dict get $::source_text $file
}
set source_text {}

proc paragraph_comment {file line} {
    set lines [source_lines $file]
    set index [expr {$line - 1}]
    while {$index > 0 && [string trim [lindex $lines $index-1]] ne "" && ![string match "#*" [string trim [lindex $lines $index-1]]]} {
        incr index -1
    }
    set comment {}
    while {$index > 0 && [string match "#*" [string trim [lindex $lines $index-1]]]} {
        incr index -1
        set comment [linsert $comment 0 [string trim [lindex $lines $index]]]
    }
    list $index $comment
}

# The file: each recorded command in the order it ran, under its paragraph's
# comment
set out_file $views_dir/${design_top}_$mode.sdc
set channel [open $out_file.new w]
puts $channel "# Generated by flow/views_sdc.tcl from [file tail $sdc_file], do not edit"
puts $channel "# $design_top constraints, $mode mode, as the top level reads them. Every input,"
puts $channel "# the clock ports included, has the block's BUFx4 driver. Each port budget counts"
puts $channel "# from the clock edge at the port, with the clock arrival through that driver at"
puts $channel "# SS in a -max figure and at FF in a -min figure."
puts $channel "#"
puts $channel "# The timing models' delay arcs (clock to output and input to output) are written"
puts $channel "# without on-chip variation, while their setup and hold arcs already include the"
puts $channel "# block's 5% derates. The top must derate the models' cell delays by 0.95 early"
puts $channel "# and 1.05 late, as the set_timing_derate -cell_delay lines below do, and must set"
puts $channel "# no check derate on them."
set previous {}
foreach entry $recorded {
    lassign $entry command site arguments
    lassign $site file line
    lassign [paragraph_comment $file $line] start comment
    if {[list $file $start] ne $previous} {
        puts $channel ""
        foreach text $comment {
            puts $channel $text
        }
        set previous [list $file $start]
    }
    if {$command in {set_input_delay set_output_delay}} {
        foreach text [budget_lines $command $arguments] {
            puts $channel $text
        }
    } else {
        puts $channel "$command [written_arguments $arguments]"
    }
}
close $channel
file rename -force $out_file.new $out_file
puts "views_sdc: $mode, [llength $recorded] constraints written to $out_file"
