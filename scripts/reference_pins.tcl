# reference_pins.tcl: the register clock pin that the mean-arrival rule picks for each
# clock of a mode's constraints on the routed tree, with SS and FF loaded together,
# so that one pin serves every corner (doc/design_review.rst, C3), with the mean
# arrival and the pin's offset from it at each corner
# Inputs: LIBS_SS, LIBS_FF, LEFS, DESIGN (routed DEF), SPEF, SDC, REPORT.
source [file join [file dirname [info script]] environment.tcl]

set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [require LIBS_$corner] {
        read_liberty -corner $corner $lib
    }
}
foreach lef [require LEFS] {
    read_lef $lef
}
read_def [require DESIGN]
set spef [require SPEF]
set ::clock_tree_built 1
read_sdc [require SDC]
foreach corner $corners {
    read_spef -corner $corner $spef
}

set report [open [require REPORT value] w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts stderr "reference_pins: the rule picks no register for $clock; is the tree built?"
        exit 2
    }
    set pin [lindex $words [expr {$at + 1}]]
    set name [get_full_name $pin]
    # the pin's clock arrival less the mean, at each corner, in ps
    lassign [::clock_arrival::measure $clock] clock_name latencies means
    if {![dict exists $latencies $pin]} {
        puts stderr "reference_pins: no latency for $name"
        exit 2
    }
    set line "$clock $name"
    foreach corner $corners {
        set mean [dict get $means $corner]
        set offset [expr {[dict get $latencies $pin $corner] - $mean}]
        append line [format " %s %.1f %+.2f" $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $offset]]
    }
    puts $report $line
    puts "reference_pins: $line"
}
close $report
