source [file join [file dirname [info script]] .. .. scripts environment.tcl]

set corner [load_routed_corner]

# the clock arrival at each new flop and at the register whose clock net it
# joined, in the SDC's unit (ps)
set channel [open [require ECO_REPORT]]
set hookups [regexp -all -inline -line {^clock (\S+) (\S+) (\S+)$} [read $channel]]
close $channel
if {[llength $hookups] == 0} {
    puts stderr "new_sinks: no clock line in $::env(ECO_REPORT)"
    exit 2
}
report_tns -digits 3
foreach {line flop register net} $hookups {
    set arrivals {}
    foreach inst [list $flop $register] {
        set pin [get_pins -quiet "$inst/CLK"]
        if {[llength $pin] != 1} {
            puts stderr "new_sinks: no clock pin $inst/CLK"
            exit 2
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            puts stderr "new_sinks: no arrival at $inst/CLK"
            exit 2
        }
        lappend arrivals $arrival
    }
    puts [format "%s %-20s %8.1f ps   %-40s %8.1f ps   %s" $corner $flop [lindex $arrivals 0] [string map {\\ {}} $register] [lindex $arrivals 1] $net]
}

# the new paths: setup slack at SS and hold slack at FF at each taken
# spare's output or flop input, the crossing into the first stage included
set channel [open [require ECO_REPORT]]
set spares [regexp -all -inline -line {^spare (\S+)\s+(\S+)\s} [read $channel]]
close $channel
if {[llength $spares] == 0} {
    puts stderr "new_sinks: no spare line in $::env(ECO_REPORT)"
    exit 2
}
set check [expr {$corner eq "FF" ? "min" : "max"}]
foreach {line spare master} $spares {
    foreach name [expr {[string match SDFH* $master] ? {D SI} : {Y}}] {
        set pin [get_pins -quiet "$spare/$name"]
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || ![string is double $slack]} {
            puts stderr "new_sinks: no $check slack at $spare/$name"
            exit 2
        }
        puts [format "%s %-20s %-3s slack %8.1f ps  %s" $corner $spare $name $slack [expr {$check eq "max" ? "setup" : "hold"}]]
    }
}
