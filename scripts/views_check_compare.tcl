# Port slack of the views top against the block's flat timing, by mode,
# corner, port group and check

set results_dir $::env(VIEWS_RESULTS)
set modes $::env(VIEWS_MODES)
set corners $::env(VIEWS_CORNERS)
set tops $::env(VIEWS_TOPS)
set table_file $::env(VIEWS_TABLE)

# A model written from the same timing as the flat run repeats its port
# paths to within the interpolation of its tables, under 1 ps on this block.
# 5 ps still catches a clock driver counted into every arc (about 25 ps), a
# top that leaves the model's clock-to-output arcs without the derates (18 to
# 25 ps) or the other corner's clock latency, and stays inside the 8 ps of
# hold uncertainty.
set tolerance 5.0
if {[info exists ::env(VIEWS_TOLERANCE)]} {
    set tolerance $::env(VIEWS_TOLERANCE)
}

proc read_results {file} {
    if {![file exists $file]} {
        error "views_check_compare: $file is missing"
    }
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 7} {
            error "views_check_compare: unreadable line in $file: $line"
        }
        lassign $line group check bound slack reference from to
        dict set rows [list $group $check $bound] $slack
    }
    close $channel
    if {![dict size $rows]} {
        error "views_check_compare: $file is empty"
    }
    return $rows
}

# The model top takes its port delays from the flat run, so every row that a
# clock bounds is judged, both ways. The views' constraints have one figure
# per mode and port group, -max from the slow corner and -min from the fast,
# so only setup at the slow corner and hold at the fast are judged there.
# They cannot repeat the common-path credit that each of the block's own
# paths gets, so they may leave the top less slack than the block has, but
# never more.
set failures 0
set lines {}
foreach top $tops {
    set side [dict get {model view sdc sdc} $top]
    foreach mode $modes {
        foreach corner $corners {
            set flat [read_results $results_dir/${mode}_${corner}_flat.txt]
            set timed [read_results $results_dir/${mode}_${corner}_$side.txt]
            if {[lsort [dict keys $flat]] ne [lsort [dict keys $timed]]} {
                error "views_check_compare: the flat and $top results of $mode $corner name other groups"
            }
            dict for {key flat_slack} $flat {
                lassign $key group check bound
                set top_slack [dict get $timed $key]
                set difference ""
                if {$flat_slack eq "-" && $top_slack eq "-"} {
                    continue
                } elseif {$flat_slack eq "-" || $top_slack eq "-"} {
                    set verdict "FAIL, paths on one side only"
                    incr failures
                } else {
                    set difference [format %.2f [expr {$top_slack - $flat_slack}]]
                    if {$bound eq "delay"} {
                        # A model's arcs count from its clock pins, so it
                        # cannot repeat a bound that ignores clock latency
                        set verdict "not judged, delay bound"
                    } elseif {$top eq "sdc" && ($check eq "max") != ($corner eq "ss")} {
                        set verdict "not judged, figure of the other corner"
                    } elseif {$top eq "sdc" && $difference < -$tolerance} {
                        set verdict "pass, less slack"
                    } elseif {abs($difference) > $tolerance} {
                        set verdict FAIL
                        incr failures
                    } else {
                        set verdict pass
                    }
                }
                lappend lines [format "%-8s %-6s %-6s %-12s %-5s %-5s %10s %10s %10s  %s" $mode $corner $top $group \
                    [expr {$check eq "max" ? "setup" : "hold"}] $bound $flat_slack $top_slack $difference $verdict]
            }
        }
    }
}

set table [open $table_file w]
puts $table "# Worst port slack in ps: flat from the block's netlist and parasitics, and through the views top"
puts $table "# with port delays from the flat run (model) or from the views' constraints (sdc)."
puts $table "# Tolerance $tolerance ps. A group and check without paths on either side has no row."
puts $table [format "%-8s %-6s %-6s %-12s %-5s %-5s %10s %10s %10s  %s" mode corner top group check bound flat top difference verdict]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

if {$failures} {
    error "views_check_compare: $failures rows differ by more than $tolerance ps or have paths on one side only"
}
puts "views_check_compare: pass"
