# The released slice script finds the column registers and writes the report;
# this one places them in the field west of the SRAMs. The first pass reads an
# empty site list, so it only collects the registers.
set released_slice [file normalize [file join [file dirname [info script]] ../../flow/slice.tcl]]
set sites_file $::env(RESULTS_DIR)/slice_sites.txt
close [open $sites_file w]
set ::env(SLICE_REPORT) 1
source $released_slice
unset ::env(SLICE_REPORT)

# field: east of the port band, west of the SRAMs' halos, the full core height
set core [$block getCoreArea]
set field_left [expr {[$core xMin] + round($::env(FLOOR_PORT_BAND) * [$core dx])}]
set field_right [expr {[$core xMax] - $dbu}]
set field_bottom [expr {[$core yMin] + $dbu}]
set field_top [expr {[$core yMax] - $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set field_right [expr {min($field_right, [[$inst getBBox] xMin] - round(($::env(MACRO_HALO) + 1) * $dbu))}]
    }
}
set pitch [expr {double($field_right - $field_left) / $columns}]
set band_height [expr {($field_top - $field_bottom) / 4}]

# rows and what already sits in them (taps, end caps, the SRAM gates)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Two registers a row where a pair fits the pitch, else one a row (an SDFHx1
# pair needs 2.7 um), stacked around the centre of their band in their column.
# A register whose site is taken moves along its row or to the nearest free
# row of its band, and never out of its column's slot.
set widest 0
foreach member $members {
    set widest [expr {max($widest, [[[lindex $member 2] getMaster] getWidth])}]
}
set per_row [expr {$pitch >= 2 * $widest ? 2 : 1}]

# A tap cell in the middle of a narrow slot leaves no room beside it, so in
# such a column the registers take the free rows of the whole band.
set steps {0}
for {set step 1} {$step * $row_height < $band_height} {incr step} {
    lappend steps $step -$step
}
set groups {}
foreach member $members {
    dict lappend groups [lrange $member 0 1] [lindex $member 2]
}
set sites [open $sites_file w]
dict for {key insts} $groups {
    lassign $key band column
    set slot_left [expr {$field_left + round($column * $pitch)}]
    set slot_right [expr {$field_left + round(($column + 1) * $pitch)}]
    set centre_x [expr {($slot_left + $slot_right) / 2}]
    set centre_y [expr {$field_top - round(($band + 0.5) * $band_height)}]
    set stack [expr {([llength $insts] + $per_row - 1) / $per_row}]
    set index 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set level [expr {$index / $per_row}]
        set want_y [expr {$centre_y + ($stack / 2 - $level) * $row_height}]
        if {$per_row == 2} {
            set want_x [expr {$index % 2 ? $centre_x : $centre_x - $width}]
        } else {
            set want_x [expr {$centre_x - $width / 2}]
        }
        set placed 0
        foreach step $steps {
            set target [expr {$want_y + $step * $row_height}]
            if {abs($target - $centre_y) > $band_height / 2 - $row_height} continue
            set y [lindex $row_ys [lsearch -bisect -integer $row_ys $target]]
            if {$y eq "" || abs($y - $target) >= $row_height} continue
            # the row piece that holds the slot (rows are cut by the SRAMs and their halos)
            set piece ""
            foreach segment [dict get $rows $y] {
                if {[lindex $segment 0] <= $slot_left && [lindex $segment 1] >= $slot_right} {
                    set piece $segment
                }
            }
            if {$piece eq ""} continue
            lassign $piece row_left row_right orient site
            set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            set base [expr {$row_left + $site * (($want_x - $row_left) / $site)}]
            set shifts {0}
            for {set shift 1} {$shift * $site < $pitch} {incr shift} {
                lappend shifts $shift -$shift
            }
            foreach shift $shifts {
                set x [expr {$base + $shift * $site}]
                if {$x < $slot_left || $x + $width > $slot_right} continue
                set free 1
                foreach span $busy {
                    lassign $span left right
                    if {$x < $right && $x + $width > $left} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $width}]]
                puts $sites "[$inst getName] $band $column $x $y"
                set placed 1
                break
            }
            if {$placed} break
        }
        if {!$placed} {
            error "slice: no free site in column $column band $band for [$inst getName]"
        }
        incr index
    }
}
close $sites
puts [format "slice: field %.3f to %.3f um, %d columns at %.3f um, %d a row" [expr {double($field_left) / $dbu}] \
    [expr {double($field_right) / $dbu}] $columns [expr {$pitch / $dbu}] $per_row]

# the report, against the sites just written
set ::env(SLICE_REPORT) 1
source $released_slice
unset ::env(SLICE_REPORT)
