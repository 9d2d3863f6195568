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

# the age register, and the select-stage registers whose release terms it now takes
set age [get_cells -quiet u_iter.older*]
set select [get_cells -quiet {u_iter.select_valid* u_iter.select_last* u_iter.select_slot* u_iter.select_kind*}]
if {[llength $age] != 1 || [llength $select] != 6} {
  puts stderr "paths: found [llength $age] age registers and [llength $select] select-stage registers"
  exit 2
}
if {$corner eq "SS"} {
  section "setup, into the age register" -to $age -path_delay max -group_path_count 3 -endpoint_path_count 3
  # the released rule reads no select-stage register
  if {[info exists ::env(RELEASED)] && $::env(RELEASED) eq "1"} {
    if {[llength [find_timing_paths -from $select -to $age -path_delay max]] != 0} {
      puts stderr "paths: the released database has a path from the select stage to the age register"
      exit 2
    }
    puts $::channel "$::corner: setup, select stage to the age register\n  none"
  } else {
    section "setup, select stage to the age register" -from $select -to $age -path_delay max
  }
  section "setup, from the age register" -from $age -path_delay max -group_path_count 3 -endpoint_path_count 1
  section "setup, worst of the clock" -path_delay max -group_path_count 1
} else {
  section "hold, into the age register" -to $age -path_delay min -group_path_count 3 -endpoint_path_count 3
  section "hold, worst of the clock" -path_delay min -group_path_count 1
}
close $channel
