# inputs come from the environment, because openroad passes no script arguments
# A file list must name files that exist; a value need only be set.
proc require {name {kind files}} {
    set script [file rootname [file tail [info script]]]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "$script: $name is not set"
        exit 2
    }
    if {$kind eq "value"} {
        return $::env($name)
    }
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts stderr "$script: $name names $file, which does not exist"
            exit 2
        }
    }
    return $::env($name)
}

# the routed design at one corner a session (TIMING_CORNER), with its parasitics
# The SDC counts port budgets from the mean clock arrival, which it measures only on a
# built tree, and it sets output loads after the parasitics, which the timer takes only
# from the next read of the SPEF.
proc load_routed_corner {} {
    set script [file rootname [file tail [info script]]]
    set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : ""}]
    if {$corner ni {SS FF}} {
        puts stderr "$script: TIMING_CORNER must be SS or FF, not '$corner'"
        exit 2
    }
    define_corners $corner
    foreach lib [require LIBS_$corner] {
        read_liberty -corner $corner $lib
    }
    foreach lef [require LEFS] {
        read_lef $lef
    }
    read_def [require DESIGN]
    # PARASITICS=placement estimates the wires from the placement, for a design that is
    # not yet routed; the default reads the extracted SPEF
    if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
        set ::clock_tree_built 1
        read_sdc [require SDC]
        set_propagated_clock [all_clocks]
        source [require RC_SCRIPT]
        estimate_parasitics -placement
        return $corner
    }
    set spef [require SPEF]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [require SDC]
    set_propagated_clock [all_clocks]
    read_spef $spef
    return $corner
}
