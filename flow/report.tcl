# timing, area, flavours and congestion of a saved stage, at SS for setup and FF for hold
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${process}_nldm_*.lib*]] {
        read_liberty -corner $corner $library
    }
    foreach view $::env(SRAM_VIEWS) {
        read_liberty -corner $corner $platform/lib/NLDM/$view.lib
    }
}
read_db $::env(FLOW_STAGE_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# area and flavours
set counts {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr counts $flavour
}
set core [$block getCoreArea]
puts [format "cells %d, cell area %.1f um2, core %.1f um2" $cells $area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
dict for {flavour count} $counts {
    puts [format "flavour %-3s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# congestion from a trial global route, not saved
if {[info exists ::env(FLOW_ROUTE)]} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -congestion_iterations 30 -allow_congestion -verbose
}
