source [file join [file dirname [info script]] environment.tcl]

set corner [load_routed_corner]
set sdc [require SDC]

# seed SRAMs, of the view that make names
set sram_master [require SRAM_MASTER value]
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
    puts stderr "worst_paths: no instance of $sram_master"
    exit 2
}

# digit field as the slice placement cuts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_band [require FLOOR_PORT_BAND value]
set field_left [expr {[$core xMin] + round($port_band * [$core dx])}]
set field_right [expr {[$core xMax] - $dbu}]
set field_bottom [expr {[$core yMin] + $dbu}]
set field_top [$core yMax]
# FIELD_WEST_OF_MACROS: the SRAMs stand at the east edge, and the field is west of them
foreach sram $srams {
    set box [[sta::sta_to_db_inst $sram] getBBox]
    if {[info exists ::env(FIELD_WEST_OF_MACROS)]} {
        set field_right [expr {min($field_right, [$box xMin] - round(($::env(MACRO_HALO) + 1) * $dbu))}]
    } else {
        set field_top [expr {min($field_top, [$box yMin] - 3 * $dbu)}]
    }
}
set columns 20
set handle [open [require SLICE_SITES]]
while {[gets $handle line] >= 0} {
    set columns [expr {max($columns, [lindex $line 2] + 1)}]
}
close $handle
set pitch [expr {($field_right - $field_left) / $columns}]
set band_height [expr {($field_top - $field_bottom) / 4}]

proc region {x y} {
    global field_left field_right field_top field_bottom pitch band_height columns
    if {$x < $field_left} {
        return "port band"
    }
    if {$y > $field_top} {
        return "SRAM row"
    }
    if {$x > $field_right} {
        return "SRAM column"
    }
    set band [expr {min(3, max(0, ($field_top - $y) / $band_height))}]
    set column [expr {min($columns - 1, ($x - $field_left) / $pitch)}]
    return "band $band column $column"
}

# box of a path pin's cell, or of the pin itself for a port
proc pin_box {pin} {
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc where {pin} {
    global core
    lassign [pin_box $pin] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set place "([microns $x], [microns $y]) [region $x $y]"
    if {[sta::sta_to_db_pin $pin] ne "NULL"} {
        return $place
    }
    foreach {edge outside} [list west [expr {$x <= [$core xMin]}] east [expr {$x >= [$core xMax]}] \
                                south [expr {$y <= [$core yMin]}] north [expr {$y >= [$core yMax]}]] {
        if {$outside} {
            return "$place, pin on the $edge edge"
        }
    }
    return $place
}

# stages between the launching and the capturing cell, with the buffers and inverters among them
proc depth {path_end} {
    set names {}
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::sta_to_db_pin $pin] eq "NULL"} {
            lappend names ""
            lappend cells ""
        } elseif {[lindex $names end] ne [get_full_name [$pin instance]]} {
            lappend names [get_full_name [$pin instance]]
            lappend cells [$pin instance]
        }
    }
    set buffers 0
    set inverters 0
    foreach cell [lrange $cells 1 end-1] {
        incr buffers [get_property [$cell liberty_cell] is_buffer]
        incr inverters [get_property [$cell liberty_cell] is_inverter]
    }
    return [list [expr {[llength $cells] - 2}] $buffers $inverters]
}

proc path_box {path_end} {
    set boxes [lmap point [get_property $path_end points] { pin_box [get_property $point pin] }]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    return "x [microns $x1] to [microns $x2], y [microns $y1] to [microns $y2]"
}

proc arrival {path_end} {
    get_property [lindex [get_property $path_end points] end] arrival
}

proc by_slack {paths} {
    lsort -real -index 0 [lmap path_end $paths { list [get_property $path_end slack] $path_end }]
}

# the worst path that find_timing_paths gives for the arguments; none stops the report
proc worst_path {what args} {
    set found [find_timing_paths -group_path_count 1 {*}$args]
    if {[llength $found] == 0} {
        puts stderr "worst_paths: no $what"
        exit 2
    }
    lindex [by_slack $found] 0 1
}

# worst paths of the mode, one per endpoint
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {SS max FF min} $corner]
set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts stderr "worst_paths: no $check path found"
    exit 2
}
set paths [lmap pair [lrange [by_slack $paths] 0 4] { lindex $pair 1 }]

set lines {}
set mode [file rootname [file tail $sdc]]
lappend lines "worst $check paths, mode $mode, corner $corner (ps, um)"
set rank 0
foreach path_end $paths {
    incr rank
    lassign [depth $path_end] stages buffers inverters
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend lines [format "%d  slack %+.1f  arrival %.1f  depth %d (buffers %d, inverters %d)" \
        $rank [get_property $path_end slack] [arrival $path_end] $stages $buffers $inverters]
    lappend lines "   from [get_full_name $start] at [where $start]"
    lappend lines "   to   [get_full_name $end] at [where $end]"
    lappend lines "   cells in [path_box $path_end]"
}

# worst setup path into each part of the datapath, which the known risks name
if {$check eq "setup"} {
    lappend lines ""
    lappend lines "worst setup path by part, mode $mode, corner $corner (ps)"
    foreach {part selection} {
        "numerator multiplier" {-to u_iter.u_mul_num.partial_*}
        "denominator multiplier" {-to u_iter.u_mul_den.partial_*}
        "select fan-out" {-from u_iter.select_*}
        "accumulate loop" {-to u_iter.u_mul_*.accumulator_*}
        "next factor" {-to u_iter.factor_*}
        "remainder path" {-to u_rem.*}
        "final rounding and pack" {-to u_pack.*}
    } {
        lassign $selection direction pattern
        set cells [get_cells -hierarchical -quiet $pattern]
        if {[llength $cells] == 0} {
            puts stderr "worst_paths: no register matches $pattern"
            exit 2
        }
        if {$direction eq "-to"} {
            set path_end [worst_path "setup path for $part" -path_delay max \
                -to [get_pins -of_objects $cells -filter "direction == input"]]
        } else {
            set path_end [worst_path "setup path for $part" -path_delay max -from $cells]
        }
        lappend lines [format "%-24s %+7.1f  %s to %s" $part [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }

    # the issue and result ports, whose budgets count from the mean clock arrival
    foreach {part direction option} {"port inputs" input -from "port outputs" output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" {iss_* res_*}]
        if {[llength $ports] == 0} {
            puts stderr "worst_paths: no $direction port matches iss_* or res_*"
            exit 2
        }
        set path_end [worst_path "setup path for $part" -path_delay max $option $ports]
        lappend lines [format "%-24s %+7.1f  %s to %s" $part [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

# paths into and out of each SRAM
# The SRAM has a typical view only, so every figure here is an estimate.
lappend lines ""
lappend lines "SRAM $check paths, mode $mode, corner $corner (ps, estimates on the typical-only SRAM model)"
lappend lines [format "%-22s %-9s %7s  %-12s %s" instance path slack "SRAM pin" "other end"]
foreach sram $srams {
    set name [get_full_name $sram]
    set into [worst_path "$check path into $name" -to $sram -path_delay $delay -endpoint_path_count 1]
    lappend lines [format "%-22s %-9s %+7.1f  %-12s %s" $name "$check in" [get_property $into slack] \
        [get_name [get_property $into endpoint]] [get_full_name [get_property $into startpoint]]]
    if {$check eq "setup"} {
        set out [worst_path "setup path out of $name" -from $sram -path_delay max -endpoint_path_count 1]
        lappend lines [format "%-22s %-9s %+7.1f  %-12s %s" $name "setup out" [get_property $out slack] \
            [get_name [get_property $out startpoint]] [get_full_name [get_property $out endpoint]]]
    }
}

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set channel [open $::env(REPORT) w]
    puts $channel $text
    close $channel
}
