# CI checks on a placed database: every endpoint constrained, macros legal, supplies joined
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
foreach view $::env(SRAM_VIEWS) {
    read_liberty $platform/lib/NLDM/$view.lib
}
read_db $::env(FLOW_STAGE_DB)
set failures {}

# constraints: a name that matches nothing warns while the file is read
with_output_to_variable reading { read_sdc $::env(FLOW_SDC) }
puts $reading
foreach line [split $reading \n] {
    if {[string match -nocase *warning* $line]} { lappend failures "constraints: $line" }
}
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup
set unconstrained [regexp -all -line {^\s*\S} $setup]
if {$unconstrained} { lappend failures "check_setup reports [string trim $setup]" }

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# supplies; before detailed placement the cells are off their rows, so only the grid and the
# SRAMs are checked
set grid_stage [expr {[info exists ::env(FLOW_GRID_ONLY)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_stage} message]} { lappend failures "$net: $message" }
}

set report [open $::env(FLOW_REPORT) w]
puts $report "macros [llength $macros], unconstrained endpoints $unconstrained"
foreach failure $failures { puts $report "FAIL $failure" }
close $report
if {[llength $failures]} {
    puts "checks: [join $failures {; }]"
    exit 1
}
puts "checks: passed"
