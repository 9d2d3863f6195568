set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_seed.u_ram* [$inst getName]]} {
        lappend rams $inst
    }
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
if {[llength $rams] != 2} {
    error "macros: expected two seed SRAMs under u_seed, found [llength $rams]"
}
set master [[lindex $rams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# The pins are on the west edge in R0, with the clock pin at the north end.
# Mirrored about x (MX) the pins stay west and the clock pin comes to the south
# end, by the south rows and the clock entry; R180 puts them east, also south.
# strip: both MX, the west SRAM's pins facing the digit field and the east
# SRAM's facing a strip of rows between the two
# facing: the west SRAM in R180 and the east one in MX, pins facing one channel
set arrangement $::env(MACRO_ARRANGEMENT)
switch $arrangement {
    strip   { set orients {MX MX} }
    facing  { set orients {R180 MX} }
    default { error "macros: MACRO_ARRANGEMENT is strip or facing, not $arrangement" }
}
set between [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# on the 0.432 um grid of sites and M5 tracks, the east SRAM as far east as the core allows
set grid [expr {round(0.432 * $dbu)}]
set east_x [expr {$grid * (([$core xMax] - $width) / $grid)}]
set west_x [expr {$grid * (($east_x - $between - $width) / $grid)}]

# flush with the core's north edge, with the pins on M4 tracks in the mirrored
# orientations: a pin's centre lies 0.060 um from the SRAM's edge in R0
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set pin_from_bottom [expr {$height - round(0.060 * $dbu)}]
set y [expr {[$core yMax] - $height}]
set y [expr {$y - ($y + $pin_from_bottom - $track_offset) % $track_pitch}]

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $rams x [list $west_x $east_x] orient $orients {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
