# inputs come from the environment, because openroad passes no script arguments
# A file list must name files that exist; a value need only be set.
proc require {name {kind files}} {
    set script [file rootname [file tail [info script]]]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "$script: $name is not set"
        exit 2
    }
    if {$kind eq "value"} {
        return $::env($name)
    }
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts stderr "$script: $name names $file, which does not exist"
            exit 2
        }
    }
    return $::env($name)
}
