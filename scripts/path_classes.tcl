# worst setup slack by path class on a placed database, at SS with estimated wires:
# each path under PATH_CLASS_LIMIT ps of slack is counted by the unit of its endpoint
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
foreach view $::env(SRAM_VIEWS) {
    read_liberty $platform/lib/NLDM/$view.lib
}
read_db $::env(FLOW_STAGE_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# classes by endpoint, first match wins
set classes {
    "numerator multiplier"   u_iter.u_mul_num.*
    "denominator multiplier" u_iter.u_mul_den.*
    "slot operands, iteration control" u_iter.*
    "remainder path"         u_rem.*
    "seed unit"              u_seed.*
    "ring node"              u_ring*
    "issue, unpack, pack"    {u_issue.* u_unpack.* u_pack.*}
}
set limit $::env(PATH_CLASS_LIMIT)
set worst {}
set counts {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set class "ports and others"
    foreach {label patterns} $classes {
        if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
            set class $label
            break
        }
    }
    set slack [get_property $path slack]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $name]
    }
}

set report [open $::env(REPORT) w]
puts $report [format "%-34s %10s %8s  %s" class "worst (ps)" "paths" "worst endpoint"]
foreach {label patterns} [concat $classes {"ports and others" {}}] {
    if {[dict exists $worst $label]} {
        lassign [dict get $worst $label] slack name
        puts $report [format "%-34s %10.1f %8d  %s" $label $slack [dict get $counts $label] $name]
    } else {
        puts $report [format "%-34s %10s %8d" $label "> $limit" 0]
    }
}
close $report
puts "path_classes: [llength $paths] endpoints under $limit ps, report in $::env(REPORT)"
