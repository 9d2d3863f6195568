# PRE_GLOBAL_PLACE and PRE_DETAIL_PLACE hook of a configuration that sets it:
# the routing layers and adjustments that the router will have, so that the
# placer's routability mode judges routes against them, and a pad of
# PLACE_PAD_SITES sites on each side of the movable cells of the masters that
# PLACE_PAD_MASTERS names, whose pins crowd M2 where they cluster.
source [file join [file dirname [info script]] layers.tcl]

if {[info exists ::env(PLACE_PAD_MASTERS)] && $::env(PLACE_PAD_MASTERS) ne ""} {
    # cells that the slice placement fixed in their stacks keep abutting
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
        foreach pattern $::env(PLACE_PAD_MASTERS) {
            if {[string match $pattern $master]} {
                lappend padded [$inst getName]
                break
            }
        }
    }
    if {![llength $padded]} {
        error "placement: PLACE_PAD_MASTERS '$::env(PLACE_PAD_MASTERS)' matches no movable cell"
    }
    set sites $::env(PLACE_PAD_SITES)
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
    puts "placement: [llength $padded] cells padded by $sites sites on each side"
}
