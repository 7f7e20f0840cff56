# Bad copies of the hand-off views: the functional model at the slow corner
# with the clock-to-output delay of the verdict outputs 30 ps longer, and the
# LEF with an obstruction over the reserved M7 track nearest the middle of
# the die

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set bad_dir $::env(BAD_VIEWS_DIR)
set shift 30.0
file mkdir $bad_dir

# Model: every clock-to-output value of the verdict pins moves by the shift
set model ${design_top}_func_ss.lib
set source [open $views_dir/$model]
set target [open $bad_dir/$model w]
set pin ""
set edge_arc 0
set in_table 0
set shifted 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set edge_arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge_arc 0
    } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
        set edge_arc 1
    } elseif {$edge_arc && [string match verdict_* $pin] && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_table 1
    }
    if {$in_table && [regexp {"([^"]*)"} $line -> numbers]} {
        set moved [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $shift}]}] ,]
        set line [string map [list "\"$numbers\"" "\"$moved\""] $line]
        incr shifted
    }
    if {$in_table && [regexp {\);\s*$} $line]} {
        set in_table 0
    }
    puts $target $line
}
close $source
close $target
if {!$shifted} {
    error "views_bad: no clock-to-output table of the verdict pins in $views_dir/$model"
}
puts "views_bad: $shifted rows of verdict clock-to-output tables moved by $shift ps"

# LEF: one more M7 obstruction, a track wide and as high as the die
set source [open $views_dir/$design_top.lef]
set text [read $source]
close $source
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "views_bad: no SIZE in $views_dir/$design_top.lef"
}
set step [expr {$m7_reserved_every * $m7_track_pitch}]
set track [expr {$m7_track_offset + round(($width / 2 - $m7_track_offset) / $step) * $step}]
set rect [format "%.3f 0.000 %.3f %.3f" [expr {$track - $m7_strap_width / 2}] [expr {$track + $m7_strap_width / 2}] $height]
if {![regexp -indices {\n\s*OBS\s*\n} $text obs]} {
    error "views_bad: no OBS in $views_dir/$design_top.lef"
}
regexp -indices -start [lindex $obs 1] {\n\s*END\s*\n} $text end
set at [lindex $end 0]
set text [string replace $text $at $at "\n    LAYER M7 ;\n      RECT $rect ;\n"]
set target [open $bad_dir/$design_top.lef w]
puts -nonewline $target $text
close $target

# The netlist stays as it is
file delete $bad_dir/$design_top.v
file link -symbolic $bad_dir/$design_top.v [file normalize $views_dir/$design_top.v]

set expected [open $bad_dir/expected.txt w]
puts $expected "($rect)"
close $expected
puts "views_bad: M7 obstruction ($rect) over the reserved track at x [format %.3f $track] um"
