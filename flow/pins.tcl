set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# ports in bus order, lowest bit first
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# evenly over one stretch of an edge; west and east pins on M4, north and south on M5
proc spread_pins {names edge from to} {
    upvar die_width die_width die_height die_height
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -force_to_die_boundary }
        }
        incr index
    }
}

# west edge, north half: issue port, control first, then the operands from the top down
set issue [ports_of {iss_valid iss_ready iss_sqrt iss_rm[*] iss_tag[*] iss_op_a[*] iss_op_b[*]}]
spread_pins [lreverse $issue] west [expr {$core_middle + 1}] [expr {$core_top - 1}]

# west edge, south half: result port, data from the middle down to the flags and handshake
set result [ports_of {res_data[*] res_flags[*] res_tag[*] res_valid res_ready}]
spread_pins [lreverse $result] west [expr {$core_bottom + 1}] [expr {$core_middle - 1}]

# north edge, west part: ring in, ring out, its clock, reset and scan, west of the SRAMs
set ring [ports_of {ring_in_valid ring_in_data[*] ring_clk ring_rst_n ring_scan_in ring_scan_out ring_out_valid ring_out_data[*]}]
spread_pins $ring north [expr {$core_left + 2}] [expr {$core_left + 2 + 0.8 * [llength $ring]}]

# south edge: the clock at the east corner, the reset and scan enable at the west, and each
# core scan chain's in and out under the eighth of the core that the chain covers
spread_pins clk south [expr {$core_right - 3}] [expr {$core_right - 1}]
spread_pins {rst_n scan_en} south [expr {$core_left + 2}] [expr {$core_left + 4}]
set chains [llength [get_ports scan_in*]]
set stripe [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$core_left + $chain * $stripe + 0.5 * $stripe - 1}]
    spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] south $start [expr {$start + 2}]
}
