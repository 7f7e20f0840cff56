# Liberty of both corners, the timing scenes of every mode and their report

# Cell Liberty of the three flavours at one corner, then the macros, whose
# only view is typical
proc corner_libraries {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
        }
    }
    foreach {master views} $::macro_views {
        lappend files [view_path [lindex $views 1]]
    }
    return $files
}

# Each corner's Liberty, the slow corner first. The corners become the
# scenes of the first mode.
proc read_corner_libraries {} {
    set first [lindex $::timing_modes 0]
    define_corners {*}[lmap corner $::timing_corners {string cat $first _ $corner}]
    foreach corner $::timing_corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner ${first}_$corner $file
        }
    }
}

# Each mode with a scene for each corner, then its constraints, which find
# the registers' clock arrival in those scenes
proc read_modes {modes} {
    foreach mode $modes {
        set_mode $mode
        set scenes [lmap scene [get_scenes] {get_name $scene}]
        foreach corner $::timing_corners {
            if {"${mode}_$corner" ni $scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            }
        }
        read_sdc -mode $mode $::sdc_dir/${::design_top}_$mode.sdc
    }
    set_mode [lindex $modes 0]
}

# Worst and total slack of setup and hold in every scene, in ps, to the log
# and to a table of the stage
proc report_scenes {stage} {
    set table [open $::flow_dir/$stage.timing.txt w]
    puts $table [format "%-8s %-8s %-6s %10s %12s %10s %12s" stage mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        regexp {^(.*)_([^_]*)$} $name -> mode corner
        set line [format "%-8s %-8s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $mode $corner \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        puts $table $line
        puts "$stage: $line"
    }
    close $table
}
