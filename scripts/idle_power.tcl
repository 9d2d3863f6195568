source [file join [file dirname [info script]] environment.tcl]

set corner [load_routed_corner]
set activity_file [require ACTIVITY]
set window_file [require WINDOW]
set limits_file [require LIMITS]
set report_file [require REPORT value]

# the window and the allowance of each SRAM
set stream [open $window_file]
set window [string trim [read $stream]]
close $stream
if {[scan $window "%f %f %s" from_ns to_ns kind] != 3 || $to_ns <= $from_ns} {
    puts stderr "idle_power: $window_file holds '$window', not a window"
    exit 1
}
set stream [open $limits_file]
set limits [read $stream]
close $stream
# the seed SRAM's view, as make names it
set sram_master [require SRAM_MASTER value]
if {![regexp -line "^\\s*macro_mw\\.$sram_master\\s*=\\s*(\[0-9.\]+)" $limits -> sram_mw]} {
    puts stderr "idle_power: $limits_file gives no macro_mw.$sram_master"
    exit 1
}
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
    puts stderr "idle_power: the design has no $sram_master"
    exit 1
}

# one density and duty a net, given to every pin on it
set_cmd_units -time ns
set stream [open $activity_file]
set annotated [dict create]
set unknown_nets {}
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
            || ![string is double -strict [lindex $line 2]]} {
        puts stderr "idle_power: $activity_file line $line_number not understood: $line"
        exit 1
    }
    lassign $line name density duty
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        lappend unknown_nets $name
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    dict set annotated [get_full_name $net] 1
}
close $stream
if {[llength $unknown_nets] > 0} {
    puts stderr "idle_power: [llength $unknown_nets] nets of the activity are not in the layout, such as [lrange $unknown_nets 0 4]"
    exit 1
}
set missing {}
foreach net [get_nets *] {
    if {![dict exists $annotated [get_full_name $net]] && [llength [get_pins -quiet -of_objects $net]] > 0} {
        lappend missing [get_full_name $net]
    }
}
if {[llength $missing] > 0} {
    puts stderr "idle_power: [llength $missing] nets of the layout have no activity, such as [lrange $missing 0 4]"
    exit 1
}
puts "activity set on [dict size $annotated] nets"

report_power
report_power -instances $srams

# design_power lists internal, switching, leakage and total for the design, then for
# the sequential, combinational, clock, macro and pad groups, in watts
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    puts stderr "idle_power: the power figures came back as '$figures'"
    exit 1
}
proc milliwatts {watts} {
    return [format "%8.3f mW" [expr {$watts * 1000.0}]]
}
set period [get_property [get_clocks clk] period]
set length [expr {$to_ns - $from_ns}]
set report [list]
lappend report "estimate of the power at $corner over the $kind window [format %.3f $from_ns] to [format %.3f $to_ns] ns"
lappend report "([format %.1f $length] ns, [format %.1f [expr {$length / $period}]] clk cycles); the SRAM figures rest on an abstract model"
lappend report "internal power          [milliwatts [lindex $figures 0]]"
lappend report "switching power         [milliwatts [lindex $figures 1]]"
lappend report "leakage power           [milliwatts [lindex $figures 2]]"
foreach group {clock sequential combinational macro} offset {12 4 8 16} {
    lappend report "[format %-24s "$group group"][milliwatts [lindex $figures [expr {$offset + 3}]]]"
}
set allowance [expr {$sram_mw / 1000.0}]
foreach name [lsort [lmap sram $srams { get_full_name $sram }]] {
    set sram_power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    lappend report "[format %-24s $name][milliwatts $sram_power], [string trim [milliwatts [expr {$sram_power + $allowance}]]] with its allowance"
}
set liberty_total [lindex $figures 3]
set allowances [expr {[llength $srams] * $allowance}]
lappend report "total from Liberty      [milliwatts $liberty_total]"
lappend report "SRAM allowances         [milliwatts $allowances] ([llength $srams] x $sram_mw mW)"
lappend report "estimated total         [milliwatts [expr {$liberty_total + $allowances}]]"

set stream [open $report_file w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
