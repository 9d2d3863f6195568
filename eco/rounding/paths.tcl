source [file join [file dirname [info script]] .. .. scripts environment.tcl]

set corner [load_routed_corner]
set report [require REPORT value]
set channel [open $report w]

proc section {title args} {
  puts $::channel "$::corner: $title"
  set file $::report.part
  sta::redirect_file_begin $file
  report_checks {*}$args -format end -digits 1
  sta::redirect_file_end
  set part [open $file]
  set text [read $part]
  close $part
  file delete $file
  set lines 0
  foreach line [split $text "\n"] {
    if {[regexp {\((MET|VIOLATED)\)} $line]} {
      puts $::channel "  $line"
      incr lines
    }
  }
  if {$lines == 0} {
    puts stderr "paths: no path for $title"
    exit 2
  }
}

# the rounding decision: stage-1 registers of its inputs to the stage-2 registers
set decision_inputs [get_cells -quiet {u_pack.stage1_rm* u_pack.stage1_sign* u_pack.stage1_sticky* u_pack.stage1_round_digit* u_pack.stage1_kept[0]* u_pack.stage1_kept[1]* u_pack.stage1_kept[2]* u_pack.stage1_kept[3]*}]
set stage2 [get_cells -quiet u_pack.stage2_*]
if {[llength $decision_inputs] != 13 || [llength $stage2] == 0} {
  puts stderr "paths: found [llength $decision_inputs] decision inputs and [llength $stage2] stage-2 registers"
  exit 2
}
if {$corner eq "SS"} {
  section "setup, decision inputs to stage 2" -from $decision_inputs -to $stage2 -path_delay max -group_path_count 6 -endpoint_path_count 1
  section "setup, mode to overflow to infinity" -from [get_cells u_pack.stage1_rm*] -to [get_cells u_pack.stage2_infinity*] -path_delay max
  section "setup, worst of the clock" -path_delay max -group_path_count 1
} else {
  section "hold, acc_rm to the unpack stage register" -from [get_cells u_issue.acc_rm*] -to [get_cells u_unpack.stage_rm*] -path_delay min -group_path_count 3 -endpoint_path_count 1
  section "hold, decision inputs to stage 2" -from $decision_inputs -to $stage2 -path_delay min -group_path_count 3 -endpoint_path_count 1
  section "hold, worst of the clock" -path_delay min -group_path_count 1
}
close $channel
