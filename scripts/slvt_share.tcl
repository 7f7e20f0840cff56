# Share of SLVT among the standard cells

source flow/settings.tcl
source flow/common.tcl

set limit $slvt_limit
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {master views} $macro_views {
    read_lef [view_path [lindex $views 0]]
}
read_db $::env(CHECK_DB)

set counts {R 0 L 0 SL 0}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
        error "slvt_share: no flavour in the name of [$master getName]"
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "slvt_share: [file tail $::env(CHECK_DB)] holds no standard cells"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "%s: %d standard cells (%d fill, tap and decap cells left out), RVT %d, LVT %d, SLVT %d, SLVT share %.1f%% (limit %.1f%%)" \
    [file tail $::env(CHECK_DB)] $total $left_out [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
set report [open $::env(CHECK_REPORT) w]
puts $report $line
close $report
puts "slvt_share: $line"
if {$share > $limit} {
    error "slvt_share: SLVT share [format %.1f $share]% is over $limit%"
}
puts "slvt_share: pass"
