source [file join [file dirname [info script]] environment.tcl]

set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 30.0
set corners {SS FF}

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib [require LIBS_$corner] {
        read_liberty -corner $corner $lib
    }
}

# layout
set design [require DESIGN]
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [require LEFS] {
        read_lef $lef
    }
    read_def $design
}
read_sdc [require SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [require SPEF]
    }
} else {
    source [require RC_SCRIPT]
    estimate_parasitics -placement
}
if {[get_clocks -quiet $clock_name] eq ""} {
    puts stderr "clock_report: no clock $clock_name in the SDC"
    exit 2
}

# clock pins and port registers
set clock_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
if {[llength $clock_pins] == 0} {
    puts stderr "clock_report: no register clocked by $clock_name"
    exit 2
}
set port_inputs [get_ports -quiet {iss_* res_ready}]
set port_outputs [get_ports -quiet {iss_ready res_valid res_data* res_flags* res_tag*}]
if {[llength $port_inputs] == 0 || [llength $port_outputs] == 0} {
    puts stderr "clock_report: no iss_* or res_* ports"
    exit 2
}
set port_cells {}
foreach end [find_timing_paths -from $port_inputs -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    foreach cell [get_cells -quiet -of_objects [get_property $end endpoint]] {
        dict set port_cells [get_full_name $cell] 1
    }
}
foreach end [find_timing_paths -to $port_outputs -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    foreach cell [get_cells -quiet -of_objects [get_property $end startpoint]] {
        dict set port_cells [get_full_name $cell] 1
    }
}

# latest rising arrival at each pin, by corner
# path iterators see arrivals only after a timing update
report_tns -digits 3
set rows {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set kind [expr {[dict exists $port_cells [get_full_name $cell]] ? "port" : "register"}]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
        set kind "macro"
    }
    set arrivals {}
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        if {![string match "*(clock prop)*" $tag] || [lsearch -exact $tag $clock_name] < 0} {
            continue
        }
        set corner [lindex $tag 1]
        set value [expr {[$path arrival] * 1e12}]
        if {![dict exists $arrivals $corner] || $value > [dict get $arrivals $corner]} {
            dict set arrivals $corner $value
        }
    }
    $iterator finish
    foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
            puts stderr "clock_report: no propagated $clock_name arrival at $name in $corner"
            exit 2
        }
    }
    lappend rows [list $name $kind {*}[lmap corner $corners {dict get $arrivals $corner}]]
}

puts [format "%-60s %-8s %9s %9s" "clock pin" kind "$clock_name SS" "$clock_name FF"]
foreach row [lsort -real -index 2 $rows] {
    puts [format "%-60s %-8s %9.1f %9.1f" {*}$row]
}

# slew at the SRAM clock pins, by corner
foreach corner $corners {
    puts "slew at the macro clock pins, $corner, rise and fall, early:late (ps)"
    foreach row $rows {
        if {[lindex $row 1] eq "macro"} {
            report_slews -scenes $corner -digits 1 [get_pins [lindex $row 0]]
        }
    }
}

# figures by corner
set failed 0
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "  %-34s %8.1f ps  limit %5.1f  %s" $label $value $limit $verdict]
    return [expr {$verdict eq "FAIL"}]
}
set column 2
foreach corner $corners {
    set values [lmap row $rows {lindex $row $column}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set offset 0.0
    set ports 0
    foreach row $rows {
        if {[lindex $row 1] eq "port"} {
            set offset [expr {max($offset, abs([lindex $row $column] - $mean))}]
            incr ports
        }
    }
    puts "$corner: [llength $values] clock pins, $ports port registers, mean arrival [format %.1f $mean] ps"
    incr failed [judge "insertion (latest arrival)" $latest $insertion_limit]
    incr failed [judge "skew (latest - earliest)" [expr {$latest - $earliest}] $skew_limit]
    if {$ports == 0} {
        puts stderr "clock_report: no port register found"
        exit 2
    }
    incr failed [judge "port register offset from mean" $offset $offset_limit]
    incr column
}
puts "clock_report [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
