# gatesyn tools/equiv/stages.tcl OUTPUT_DIR DIGITS_PER_PASS STAGES_DIR, from the repository's root
# runs the synthesis script once more with its inner stages written, which leaves the netlist as it was
lassign $argv output_dir digits stages_dir
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
}
set argv [list $output_dir $digits]
source [file join [file dirname [info script]] .. synth.tcl]
