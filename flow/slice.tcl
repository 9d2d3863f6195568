# With SLICE_REPORT set nothing moves, and the report measures each register against the
# site written when it was placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# band, instance, registers with their bits a digit
set table {
    0 u_iter.u_mul_num {multiplicand 4 multiplicand_double 4 partial_sum 4 partial_carry 4 partial_sum_low 4
                        partial_carry_low 4 accumulator_sum 4 accumulator_carry_low 1
                        accumulator_carry_high 1 drop_sum 4 drop_carry_low 1 drop_carry_high 1}
    1 u_iter {numerator_0 4 numerator_1 4 denominator_0 4 denominator_1 4 divisor_0 4
              divisor_1 4 factor_0 4 factor_1 4 reference_0 4 reference_1 4}
    2 u_iter.u_mul_den {multiplicand 4 multiplicand_double 4 partial_sum 4 partial_carry 4 partial_sum_low 4
                        partial_carry_low 4 accumulator_sum 4 accumulator_carry_low 1
                        accumulator_carry_high 1 drop_sum 4 drop_carry_low 1 drop_carry_high 1}
    3 u_rem {product_low 4 a_quotient 4 a_reference 4 b_quotient 4 b_quotient_less 4 rnd_coeff 4}
}

# register cells by name, in table order and bit order; the database keeps the escapes of
# the netlist's names before the brackets
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.([a-z_0-9]+)\\?\[([0-9]+)\\?\](\$.*)?$} [$inst getName] -> owner register bit]} {
        dict set cells $owner $register $bit $inst
    }
}
set members {}
foreach {band owner registers} $table {
    foreach {register width} $registers {
        if {![dict exists $cells $owner $register]} continue
        foreach bit [lsort -integer [dict keys [dict get $cells $owner $register]]] {
            set column [expr {$bit / $width}]
            lappend members [list $band $column [dict get $cells $owner $register $bit]]
        }
    }
}
if {![llength $members]} {
    error "slice: none of the column registers was found"
}

# 20 digits, or more where a digit register is longer at small k (21 at k = 3)
set columns [expr {max(20, 1 + [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]])}]

set sites_file $::env(RESULTS_DIR)/slice_sites.txt
if {![info exists ::env(SLICE_REPORT)]} {

    # field: east of the port band, south of the SRAMs
    set core [$block getCoreArea]
    set field_left [expr {[$core xMin] + round($::env(FLOOR_PORT_BAND) * [$core dx])}]
    set field_right [expr {[$core xMax] - $dbu}]
    set field_bottom [expr {[$core yMin] + $dbu}]
    set field_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set field_top [expr {min($field_top, [[$inst getBBox] yMin] - 3 * $dbu)}]
        }
    }
    set pitch [expr {($field_right - $field_left) / $columns}]
    set band_height [expr {($field_top - $field_bottom) / 4}]

    # rows and what already sits in them (taps, end caps)
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

    # two registers a row, stacked around the centre of their band in their column
    set sites [open $sites_file w]
    set groups {}
    foreach member $members {
        dict lappend groups [lrange $member 0 1] [lindex $member 2]
    }
    dict for {key insts} $groups {
        lassign $key band column
        set centre_x [expr {$field_left + round(($column + 0.5) * $pitch)}]
        set centre_y [expr {$field_top - round(($band + 0.5) * $band_height)}]
        set stack [expr {(([llength $insts] + 1) / 2)}]
        set index 0
        foreach inst $insts {
            set width [[$inst getMaster] getWidth]
            set want_y [expr {$centre_y + ($stack / 2 - $index / 2) * $row_height}]
            set want_x [expr {$index % 2 ? $centre_x : $centre_x - $width}]
            set placed 0
            foreach step {0 1 -1 2 -2 3 -3 4 -4} {
                set target [expr {$want_y + $step * $row_height}]
                set y [lindex $row_ys [lsearch -bisect -integer $row_ys $target]]
                if {$y eq "" || abs($y - $target) >= $row_height} continue
                lassign [dict get $rows $y] row_left row_right orient site
                set x [expr {$row_left + $site * (($want_x - $row_left) / $site)}]
                set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
                foreach span $busy {
                    lassign $span left right
                    if {$x < $right && $x + $width > $left} {
                        set x [expr {$row_left + $site * (($right - $row_left + $site - 1) / $site)}]
                    }
                }
                if {$x < $row_left || $x + $width > $row_right || abs($x - $want_x) > 4 * $dbu} continue
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $width}]]
                puts $sites "[$inst getName] $band $column $x $y"
                set placed 1
                break
            }
            if {!$placed} {
                error "slice: no free site near column $column band $band for [$inst getName]"
            }
            incr index
        }
    }
    close $sites
}

# report: each column's box and each register's distance from its site
set report [open $::env(REPORTS_DIR)/slice.txt w]
set worst 0.0
set boxes {}
set lines {}
set handle [open $sites_file]
while {[gets $handle line] >= 0} {
    lassign $line name band column x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend lines [format "%-56s %2d %4d  missing" $name $band $column]
        set worst 1e9
        continue
    }
    lassign [$inst getLocation] at_x at_y
    set distance [expr {hypot($at_x - $x, $at_y - $y) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    lappend lines [format "%-56s %2d %4d %8.3f" $name $band $column $distance]
    set box [$inst getBBox]
    if {[dict exists $boxes $column]} {
        lassign [dict get $boxes $column] x1 y1 x2 y2
        dict set boxes $column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set boxes $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $handle
puts $report "column  x_min    y_min    x_max    y_max  (um)"
foreach column [lsort -integer [dict keys $boxes]] {
    puts $report [format "%6d %s" $column [join [lmap value [dict get $boxes $column] { format %8.3f [expr {double($value) / $dbu}] }]]]
}
puts $report ""
puts $report [format "%-56s %2s %4s %8s" register band col "from site (um)"]
puts $report [join $lines \n]
puts $report ""
puts $report [format "registers %d, worst distance %.3f um, limit 2 um" [llength $lines] $worst]
close $report
puts [format "slice: %d registers in %d columns, worst distance %.3f um" [llength $lines] [dict size $boxes] $worst]
