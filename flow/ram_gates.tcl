# Each seed SRAM's clock gate goes just outside the SRAM's halo on its pin side,
# on the nearest row at or below the clock pin. Where the rows stop below an
# SRAM row, as in the low-power build, that row is about 44 um below a pin at
# the north end. The gates are fixed before global placement, then the slice
# placement runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# gate and pin of each SRAM, by query
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_seed.u_ram* [$inst getName]]} continue
    set pin [$inst findITerm clk]
    set driver ""
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        error "ram_gates: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    lappend gates [list $inst $pin $driver]
}
set expected [expr {[info exists ::env(RAM_GATE_COUNT)] ? $::env(RAM_GATE_COUNT) : 4}]
if {[llength $gates] != $expected} {
    error "ram_gates: expected $expected gated seed SRAMs, found [llength $gates]"
}

# fixed cells already on the rows: taps and end caps
proc ram_gates_overlap {block x_min y_min x_max y_max} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            return 1
        }
    }
    return 0
}

foreach gate $gates {
    lassign $gate ram pin driver
    set ram_box [$ram getBBox]
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$driver getMaster] getWidth]

    # from the halo's edge outward, on the side that holds the pin
    set west [expr {[$pin_box xMin] - [$ram_box xMin] < [$ram_box xMax] - [$pin_box xMax]}]
    if {$west} {
        set x [expr {[$ram_box xMin] - $halo - $width}]
    } else {
        set x [expr {[$ram_box xMax] + $halo}]
    }

    # the row under the pin, or the nearest one below it, that reaches there
    set chosen ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $pin_y || [$box xMin] > $x || [$box xMax] < $x + $width} continue
        if {$chosen eq "" || [$box yMin] > [[$chosen getBBox] yMin]} {
            set chosen $row
        }
    }
    if {$chosen eq ""} {
        error "ram_gates: no row beside [$ram getName]'s clock pin"
    }
    set row_box [$chosen getBBox]
    set site [[$chosen getSite] getWidth]
    set step [expr {$west ? -$site : $site}]
    set x [expr {[$row_box xMin] + $site * int(($west ? floor(double($x - [$row_box xMin]) / $site) : ceil(double($x - [$row_box xMin]) / $site)))}]

    # the first free sites
    set tries 0
    while {[ram_gates_overlap $block $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]} {
        set x [expr {$x + $step}]
        if {[incr tries] > 100 || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            error "ram_gates: no free sites beside [$ram getName]'s clock pin"
        }
    }
    $driver setOrient [$chosen getOrient]
    $driver setLocation $x [$row_box yMin]
    $driver setPlacementStatus FIRM
    puts [format "ram_gates: %s at %.3f %.3f beside %s" [$driver getName] \
        [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [$ram getName]]
}

# SLICE_PLACEMENT_TCL names a build's own slice placement
if {[info exists ::env(SLICE_PLACEMENT_TCL)]} {
    source $::env(SLICE_PLACEMENT_TCL)
} else {
    source [file join [file dirname [info script]] slice.tcl]
}
