set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_seed.u_ram* [$inst getName]]} {
        lappend rams $inst
    }
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
if {[llength $rams] != 4} {
    error "macros: expected four seed SRAMs under u_seed, found [llength $rams]"
}

set master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$master getWidth]) / $dbu}]
set ram_height [expr {double([$master getHeight]) / $dbu}]

# the pins sit on the west edge (R0): MY turns the first of a pair to face the second
set channel $::env(MACRO_CHANNEL)
set gap 0.864
set bank [expr {4 * $ram_width + 2 * $channel + $gap}]
set columns_left [expr {$core_left + $::env(FLOOR_PORT_BAND) * ($core_right - $core_left)}]
set bank_left [expr {0.432 * round((($columns_left + $core_right - $bank) / 2) / 0.432)}]
set bank_left [expr {min($bank_left, 0.432 * floor(($core_right - $bank) / 0.432))}]
# flush with the top of the core, rounded down onto the M4 track pitch so that the pins are on track
set y [expr {0.048 * floor(($core_top - $ram_height) / 0.048 + 1e-6)}]

set x $bank_left
set places {}
foreach inst $rams orientation {MY R0 MY R0} {
    lappend places [list $inst $x $orientation]
    if {$orientation eq "MY"} {
        set x [expr {$x + $ram_width + $channel}]
    } else {
        set x [expr {$x + $ram_width + $gap}]
    }
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach place $places {
    lassign $place inst x orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# the channels carry the SRAM pins' wires south, so the placer keeps logic out of them; the
# blockage is soft because the rows there keep their end caps, and repair may add buffers
foreach pair {{0 1} {2 3}} {
    set west [[lindex $places [lindex $pair 0] 0] getBBox]
    set east [[lindex $places [lindex $pair 1] 0] getBBox]
    set channel_box [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
    $channel_box setSoft
}
