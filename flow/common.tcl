# Procedures shared by the stage scripts

proc view_path {path} {
    string map [list PLATFORM $::platform_dir] $path
}

# Slow-corner Liberty of the three flavours, then the macros; all LEF
proc read_libraries {} {
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
        }
    }
    foreach {master files} $::macro_views {
        read_liberty [view_path [lindex $files 1]]
    }
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {master files} $::macro_views {
        read_lef [view_path [lindex $files 0]]
    }
}

# The scan twin of a flop instance, or an empty string for any other cell
# and for the flops that stay plain
proc scan_twin {inst} {
    set name [plain_name $inst]
    foreach pattern $::scan_plain_cells {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    set master [[$inst getMaster] getName]
    foreach {plain twin} $::scan_twins {
        if {[regexp "^${plain}x(\[0-9\]+)_ASAP7_75t_(\[A-Z\]+)\$" $master -> size vt]} {
            return ${twin}x${size}_ASAP7_75t_$vt
        }
    }
    return ""
}

# The database escapes the hierarchy separator and brackets of flat names
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macros of one master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
