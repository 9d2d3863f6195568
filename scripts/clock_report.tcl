source [file join [file dirname [info script]] environment.tcl]

set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 30.0
set corners {SS FF}

# one corner a session, as sign-off times them
# SPEF_SS and SPEF_FF, where set, name each corner's parasitics in place of SPEF.
if {![info exists ::env(TIMING_CORNER)]} {
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    set failed 0
    foreach corner $corners {
        set ::env(TIMING_CORNER) $corner
        set ::env(SPEF) [expr {[info exists ::env(SPEF_$corner)] ? $::env(SPEF_$corner) : $spef}]
        flush stdout
        set code [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads [thread_count] \
                             [info script] >@ stdout 2>@ stderr} message options]
        if {$code == 0} {
            continue
        }
        set status [dict get $options -errorcode]
        if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 1} {
            puts stderr "clock_report: the $corner session did not finish ($message)"
            exit 2
        }
        incr failed
    }
    puts "clock_report [expr {$failed ? "FAIL" : "PASS"}]"
    exit [expr {$failed ? 1 : 0}]
}

set corner [load_routed_corner]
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

# latest rising arrival at each pin
# path iterators see arrivals only after a timing update
sta::find_timing
set rows {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set kind [expr {[dict exists $port_cells [get_full_name $cell]] ? "port" : "register"}]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
        set kind "macro"
    }
    set arrival ""
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        if {![string match "*(clock prop)*" $tag] || [lsearch -exact $tag $clock_name] < 0} {
            continue
        }
        set value [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || $value > $arrival} {
            set arrival $value
        }
    }
    $iterator finish
    if {$arrival eq ""} {
        puts stderr "clock_report: no propagated $clock_name arrival at $name in $corner"
        exit 2
    }
    lappend rows [list $name $kind $arrival]
}

puts [format "%-60s %-8s %9s" "clock pin" kind "$clock_name $corner"]
foreach row [lsort -real -index 2 $rows] {
    puts [format "%-60s %-8s %9.1f" {*}$row]
}

# slew at the SRAM clock pins
puts "slew at the macro clock pins, $corner, rise and fall, early:late (ps)"
foreach row $rows {
    if {[lindex $row 1] eq "macro"} {
        report_slews -digits 1 [get_pins [lindex $row 0]]
    }
}

# figures of the corner
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "  %-34s %8.1f ps  limit %5.1f  %s" $label $value $limit $verdict]
    return [expr {$verdict eq "FAIL"}]
}
set values [lmap row $rows {lindex $row 2}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set offset 0.0
set ports 0
foreach row $rows {
    if {[lindex $row 1] eq "port"} {
        set offset [expr {max($offset, abs([lindex $row 2] - $mean))}]
        incr ports
    }
}
if {$ports == 0} {
    puts stderr "clock_report: no port register found"
    exit 2
}
puts "$corner: [llength $values] clock pins, $ports port registers, mean arrival [format %.1f $mean] ps"
set failed 0
incr failed [judge "insertion (latest arrival)" $latest $insertion_limit]
incr failed [judge "skew (latest - earliest)" [expr {$latest - $earliest}] $skew_limit]
incr failed [judge "port register offset from mean" $offset $offset_limit]
exit [expr {$failed ? 1 : 0}]
