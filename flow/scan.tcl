# This hook runs twice: after the floorplan it swaps the flops, after global placement it
# stitches them. The reset synchronizers' DFFASRHQN flops have no twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

proc flops_of_master {pattern} {
    upvar block block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# swap
set plain [flops_of_master DFFHQNx*]
# the twin has two more pins, so each flop is made anew under its own name
foreach inst $plain {
    regexp {^DFFHQNx([0-9])_(.*)$} [[$inst getMaster] getName] -> drive flavour
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
}
# the crossing exceptions named the flops just replaced, so they are read again
if {[llength $plain]} {
    read_sdc $::env(CROSSINGS_SDC)
    puts "scan: [llength $plain] flops swapped to SDFH"
    return
}

# stitch, once every scan flop has a place and none has its SI joined yet
set flops [flops_of_master SDFHx*]
foreach inst $flops {
    if {![$inst isPlaced] || [[$inst findITerm SI] getNet] ne "NULL"} {
        return
    }
}

# a new port buffer goes just inside the core next to its pin
proc place_near_port {buffer port} {
    upvar block block
    set core [$block getCoreArea]
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# the net that a scan input drives behind its port buffer, with a buffer added if it has none
# bus brackets in a new name would be escaped in the netlist and lost in the parasitics
proc plain_name {port} {
    return [string map {[ _ ] {}} $port]
}

proc behind_input {port} {
    upvar block block db db
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_buffer_[plain_name $port]]
    set inner [odb::dbNet_create $block scan_net_[plain_name $port]]
    place_near_port $buffer $port
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# the input of the buffer that drives a scan output, taken off the tie cell that the RTL left on it
proc driver_of_output {port} {
    upvar block block db db
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_buffer_[plain_name $port]]
        set tie [odb::dbNet_create $block scan_net_[plain_name $port]]
        place_near_port $buffer $port
        $output disconnect
        $output connect $tie
        [$buffer findITerm A] connect $tie
        [$buffer findITerm Y] connect $net
        set driver $buffer
    }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    if {[llength [$tie getITerms]] <= 1} {
        foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie
    }
    return $input
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a synchronizer's first stage is always followed by its second, so that it feeds nothing else
proc chain_units {insts} {
    set by_name {}
    foreach inst $insts {
        dict set by_name [lindex [split [$inst getName] $] 0] $inst
    }
    set units {}
    set paired {}
    dict for {name inst} $by_name {
        if {[regexp {^(.*\.stage)0(.*)$} $name -> stem bit] && [dict exists $by_name ${stem}1$bit]} {
            lappend units [list $inst [dict get $by_name ${stem}1$bit]]
            dict set paired ${stem}1$bit 1
        }
    }
    dict for {name inst} $by_name {
        if {[regexp {\.stage0} $name] || [dict exists $paired $name]} continue
        lappend units [list $inst]
    }
    return $units
}

# a U through the stripe: up its west half, down its east half
proc serpentine {units} {
    set keyed [lmap unit $units { list {*}[location [lindex $unit 0]] $unit }]
    set xs [lsort -integer [lmap entry $keyed { lindex $entry 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach entry $keyed {
        if {[lindex $entry 0] < $middle} { lappend west $entry } else { lappend east $entry }
    }
    set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
    return [lmap entry $order { lindex $entry 2 }]
}

proc stitch {units first last} {
    set previous $first
    foreach unit $units {
        foreach inst $unit {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
    }
    $last connect $previous
}

set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFHx* [[$inst getMaster] getName]]} { lappend core_flops $inst }
}
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFHx* [[$inst getMaster] getName]]} { lappend ring_flops $inst }
}
if {[llength $core_flops] + [llength $ring_flops] != [llength $flops]} {
    error "scan: [llength $flops] scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# core chains: equal shares of the flops, west to east
set chains $::env(SCAN_CORE_CHAINS)
set units [lsort -integer -index 0 [lmap unit [chain_units $core_flops] { list [lindex [location [lindex $unit 0]] 0] $unit }]]
set units [lmap entry $units { lindex $entry 1 }]
set total [llength $core_flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set share {}
    while {[llength $units] && $taken + [llength [lindex $units 0]] <= ($chain + 1) * $total / $chains + ($chain == $chains - 1 ? $total : 0)} {
        lappend share [lindex $units 0]
        incr taken [llength [lindex $units 0]]
        set units [lrange $units 1 end]
    }
    set ordered [serpentine $share]
    stitch $ordered [behind_input scan_in\[$chain\]] [driver_of_output scan_out\[$chain\]]
    set length [llength [concat {*}$ordered]]
    puts $report "scan_in\[$chain\] clk $length"
}

# ring chain, from the north edge down and back
set ordered [serpentine [chain_units $ring_flops]]
stitch $ordered [behind_input ring_scan_in] [driver_of_output ring_scan_out]
puts $report "ring_scan_in ring_clk [llength [concat {*}$ordered]]"
close $report
puts "scan: [llength $core_flops] clk flops in $chains chains, [llength $ring_flops] ring_clk flops in one"
