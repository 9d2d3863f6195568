set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# kinds a cluster
# The kit has no 2-input mux, so an AO22 with an inverter on one select
# serves as one.
set kinds {
    inv INVx1 4
    buf BUFx2 2
    nand2 NAND2x1 3
    nor2 NOR2x1 3
    aoi21 AOI21x1 2
    oai21 OAI21x1 2
    aoi22 AOI22x1 1
    ao22 AO22x1 2
    sdfh SDFHx1 2
}
set flavour _ASAP7_75t_L
set inputs_per_tie 12

# digit field, as the slice placement cuts it
set core [$block getCoreArea]
set field_left [expr {[$core xMin] + round($::env(FLOOR_PORT_BAND) * [$core dx])}]
set field_right [$core xMax]
set field_bottom [$core yMin]
set field_top [$core yMax]
# FIELD_WEST_OF_MACROS: the SRAMs stand at the east edge, and the field is west of them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[info exists ::env(FIELD_WEST_OF_MACROS)]} {
        set field_right [expr {min($field_right, [[$inst getBBox] xMin] - round(($::env(MACRO_HALO) + 1) * $dbu))}]
    } else {
        set field_top [expr {min($field_top, [[$inst getBBox] yMin] - 3 * $dbu)}]
    }
}
set band_height [expr {($field_top - $field_bottom) / 4}]

# clusters in the field: every band, at columns 3, 11 and 19 of 24
set clusters {}
for {set band 0} {$band < 4} {incr band} {
    foreach column {3 11 19} {
        set x [expr {$field_left + round(($column + 0.5) * ($field_right - $field_left) / 24.0)}]
        set y [expr {$field_top - round(($band + 0.5) * $band_height)}]
        lappend clusters [format "b%dc%02d" $band $column] $x $y
    }
}

# clusters at the centre of each control unit's placed cells
foreach unit {issue unpack pack ring seed} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match "u_$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {!$count} {
        error "spares: no placed cell of u_$unit"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    # With the SRAMs upright at the east edge, a unit's centre can fall on an
    # SRAM; the cluster then goes just outside the nearer side of its halo.
    if {[info exists ::env(FIELD_WEST_OF_MACROS)]} {
        set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
        set half_width [expr {5 * $dbu / 2}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set west [expr {[$box xMin] - $halo}]
            set east [expr {[$box xMax] + $halo}]
            if {$centre_x > $west && $centre_x < $east && $centre_y > [$box yMin] - $halo && $centre_y < [$box yMax] + $halo} {
                set centre_x [expr {$centre_x - $west < $east - $centre_x ? $west - $half_width : $east + $half_width}]
            }
        }
    }
    lappend clusters $unit $centre_x $centre_y
}

# create, tie and place
set rows {}
foreach row [$block getRows] {
    lappend rows [[$row getBBox] yMin]
}
set rows [lsort -integer $rows]
set tie_master [$db findMaster TIELOx1$flavour]
set spares {}
foreach {cluster centre_x centre_y} $clusters {
    set cells {}
    foreach {kind cell count} $kinds {
        set master [$db findMaster $cell$flavour]
        if {$master eq "NULL"} {
            error "spares: no cell $cell$flavour"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        }
    }

    set pins {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend pins $term
            }
        }
    }
    for {set first 0} {$first < [llength $pins]} {incr first $inputs_per_tie} {
        set index [expr {$first / $inputs_per_tie}]
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$index]
        set net [odb::dbNet_create $block spare_${cluster}_low_$index]
        [$tie findITerm L] connect $net
        foreach term [lrange $pins $first [expr {$first + $inputs_per_tie - 1}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
    }

    # rows of about 5 um, stacked north from the centre
    set row_index [lsearch -bisect -integer $rows $centre_y]
    set left [expr {$centre_x - 5 * $dbu / 2}]
    set x $left
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + 5 * $dbu} {
            incr row_index
            set x $left
        }
        set y [lindex $rows [expr {min($row_index, [llength $rows] - 1)}]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        lappend spares $inst
    }
}

# Scan flops stay free of dont_touch, which stops the tree builder.
foreach inst $spares {
    if {![string match "*_sdfh_*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "spares: [llength $spares] cells in [expr {[llength $clusters] / 3}] clusters"
