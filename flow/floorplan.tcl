set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    upvar dbu dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# area of the standard cells after the scan swap, and of the SRAMs
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flops
    }
}

# the core height steps by rows and the width by sites; of the heights near the ideal one, the
# one whose core and die come nearest 1.5:1 together is taken, keeping the utilization
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set aspect $::env(FLOOR_ASPECT)
set margin $::env(FLOOR_MARGIN)
set row 0.27
set site 0.054
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set ideal [expr {round(sqrt($core_area / $aspect) / $row)}]
set best ""
for {set rows [expr {$ideal - 20}]} {$rows <= $ideal + 20} {incr rows} {
    set h [expr {$rows * $row}]
    set w [expr {$site * round($core_area / $h / $site)}]
    set error [expr {max(abs($w / $h / $aspect - 1), abs(($w + 2 * $margin) / ($h + 2 * $margin) / $aspect - 1))}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $w $h] }
}
lassign $best error width height

# after RTL freeze the outline stays as it was frozen, and the utilization follows the netlist
if {[info exists ::env(FLOOR_CORE_SIZE)] && $::env(FLOOR_CORE_SIZE) ne ""} {
    lassign $::env(FLOOR_CORE_SIZE) width height
}

set ::env(CORE_AREA) [lmap value [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] { format %.3f $value }]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]] { format %.3f $value }]

set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "standard cells       %10.1f um2" $cell_area]
puts $report [format "scan swap (%5d)     %10.1f um2" $flops $scan_area]
puts $report [format "macros               %10.1f um2" $macro_area]
puts $report [format "core at %4.1f%%        %10.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "core                 %10.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts $report [format "utilization at start %10.2f %%" [expr {100 * ($cell_area + $scan_area + $macro_area) / $width / $height}]]
puts $report [format "die                  %10.3f x %.3f um, aspect %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] [expr {($width + 2 * $margin) / ($height + 2 * $margin)}]]
close $report
puts "floorplan: core $width x $height um, die $::env(DIE_AREA)"
