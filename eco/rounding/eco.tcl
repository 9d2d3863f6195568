source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_report $::env(REPORTS_DIR)/6_eco_rounding.txt
file delete $::eco_report

proc note {line} {
  puts "eco: $line"
  set channel [open $::eco_report a]
  puts $channel $line
  close $channel
}

# the changed paths, on estimated parasitics
proc report_paths {title args} {
  note $title
  set file [file join $::env(REPORTS_DIR) rounding_paths.part]
  sta::redirect_file_begin $file
  report_checks {*}$args -format end -digits 1
  sta::redirect_file_end
  set part [open $file]
  set text [read $part]
  close $part
  file delete $file
  set lines 0
  foreach line [split [string trim $text] "\n"] {
    if {[string match {*(MET)*} $line] || [string match {*(VIOLATED)*} $line]} {
      note "  $line"
      incr lines
    }
  }
  if {$lines == 0} {
    error "eco: no path for $title"
  }
}

# lookups
# Every object is found from a register of the RTL, and every net that the
# change reuses is checked by its logic function over the pack unit's stage-1
# registers, so that the script stops on any other database.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
  lassign $point x y
  return [format "%.3f %.3f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# logic functions
# A net's function is a truth table over the 13 stage-1 bits below, held as
# one integer of 8192 bits, so a gate is evaluated once for every input
# combination at a time.
set inputs {
  rm0 u_pack.stage1_rm[0] rm1 u_pack.stage1_rm[1] rm2 u_pack.stage1_rm[2]
  sign u_pack.stage1_sign sticky u_pack.stage1_sticky
  digit0 u_pack.stage1_round_digit[0] digit1 u_pack.stage1_round_digit[1]
  digit2 u_pack.stage1_round_digit[2] digit3 u_pack.stage1_round_digit[3]
  kept0 u_pack.stage1_kept[0] kept1 u_pack.stage1_kept[1] kept2 u_pack.stage1_kept[2] kept3 u_pack.stage1_kept[3]
}
set ::combinations [expr {1 << ([llength $inputs] / 2)}]
set ::all [expr {(1 << $::combinations) - 1}]
set ::table {}
set ::stage1 {}
set index 0
foreach {name rtl} $inputs {
  set inst [register $rtl]
  if {![is_register $inst]} {
    error "eco: $rtl is not a register"
  }
  dict set ::stage1 $name $inst
  set mask 0
  for {set combination 0} {$combination < $::combinations} {incr combination} {
    if {($combination >> $index) & 1} {
      set mask [expr {$mask | (1 << $combination)}]
    }
  }
  set ::input_bit($name) $index
  set ::input_mask($name) $mask
  # the registers drive QN only
  dict set ::table [[pin_net $inst QN] getName] [expr {~$mask & $::all}]
  incr index
}

proc pin_function {master pin} {
  if {![info exists ::functions($master/$pin)]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins] == 0 || [set function [get_property [lindex $lib_pins 0] function]] eq ""} {
      error "eco: no function for $master/$pin"
    }
    set ::functions($master/$pin) [regsub -all {[A-Z][A-Z0-9]*} [string map {! ~ * & + |} $function] {$value(&)}]
  }
  return $::functions($master/$pin)
}

# the function of a net, or "" where it depends on anything but the stage-1 bits
proc function_of {net} {
  set name [$net getName]
  if {[dict exists $::table $name]} {
    return [dict get $::table $name]
  }
  set result ""
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
      set output [[$iterm getMTerm] getName]
    }
  }
  if {$source ne "" && ![is_register $source]} {
    set known 1
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        set function [expr {$input eq "NULL" ? "" : [function_of $input]}]
        if {$function eq ""} {
          set known 0
          break
        }
        set value([[$iterm getMTerm] getName]) $function
      }
    }
    if {$known} {
      set result [expr "([pin_function [[$source getMaster] getName] $output]) & \$::all"]
    }
  }
  dict set ::table $name $result
  return $result
}

# a reference function from a test on the bits of one combination
proc reference {test} {
  set result 0
  for {set combination 0} {$combination < $::combinations} {incr combination} {
    foreach name [array names ::input_bit] {
      set $name [expr {($combination >> $::input_bit($name)) & 1}]
    }
    set mode [expr {$rm0 + 2 * $rm1 + 4 * $rm2}]
    set digit [expr {$digit0 + 2 * $digit1 + 4 * $digit2 + 8 * $digit3}]
    set last [expr {$kept0 + 2 * $kept1 + 4 * $kept2 + 8 * $kept3}]
    set inexact [expr {$sticky || $digit != 0}]
    if [expr $test] {
      set result [expr {$result | (1 << $combination)}]
    }
  }
  return $result
}

set released_increment {
  $mode == 1 ? 0 :
  $mode == 2 ? $inexact && !$sign :
  $mode == 3 ? $inexact && $sign :
  $mode == 4 ? $digit > 4 :
  $digit > 5 || ($digit == 5 && ($sticky || $kept0))
}
set not_increment [reference "!($released_increment)"]
set increment [reference $released_increment]
set to_infinity [reference {$mode == 0 || $mode == 4 || ($mode == 2 && !$sign) || ($mode == 3 && $sign)}]

# the combinational fan-out of some nets, without crossing a register
proc fanout_cone {nets {stop {}}} {
  set cone {}
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$net getName]]} {
      continue
    }
    dict set cone [$net getName] $net
    if {[lsearch -exact $stop [$net getName]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_register $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $cone
}

# release 1.5's decision
# The rounding mode reaches the pack unit's outputs through the increment
# decision and the overflow-to-infinity term alone. Both are found by their
# functions in the mode's fan-out; a copy of the decision that does not
# take it from the one found would need a join of its own.
set mode_nets [lmap bit {rm0 rm1 rm2} {pin_net [dict get $::stage1 $bit] QN}]
set carriers {}
dict for {name net} [fanout_cone $mode_nets] {
  set function [function_of $net]
  if {$function eq $not_increment || $function eq $increment} {
    dict set carriers $name $net
  }
}
set decisions {}
dict for {name net} $carriers {
  set taken 0
  dict for {other other_net} $carriers {
    if {$other ne $name && [dict exists [fanout_cone [list $other_net]] $name]} {
      set taken 1
    }
  }
  if {!$taken} {
    if {[function_of $net] ne $not_increment} {
      error "eco: $name carries the released decision in true polarity, which the join does not take"
    }
    lappend decisions $net
  }
}
if {[llength $decisions] == 0} {
  error "eco: no net carries the released decision"
}
note "decision: [llength [dict keys $carriers]] nets carry it, [llength $decisions] of them not taken from another:\
  [lmap net $decisions {format "%s from %s (%s)" [$net getName] [[driver $net] getName] [[[driver $net] getMaster] getName]}]"

set infinity_register [register u_pack.stage2_infinity]
set infinity [pin_net $infinity_register D]
if {[function_of $infinity] ne $to_infinity} {
  error "eco: [$infinity getName] at stage2_infinity is not the released overflow-to-infinity term"
}

set exits {}
set stops [concat [lmap net $decisions {$net getName}] [list [$infinity getName]]]
dict for {name net} [fanout_cone $mode_nets $stops] {
  if {$name in $stops} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_register $inst] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend exits "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $exits] > 0} {
  error "eco: the mode reaches registers around the decision: $exits"
}
note "overflow to infinity: [$infinity getName] from [[driver $infinity] getName]"

# existing nets that already carry a term of the change
set stage1_cone [fanout_cone [lmap name [dict keys $::stage1] {pin_net [dict get $::stage1 $name] QN}]]
proc existing {role function} {
  set found ""
  dict for {name net} $::stage1_cone {
    if {[function_of $net] eq $function && [driver $net] ne "" && ![is_register [driver $net]]} {
      if {$found eq "" || [llength [$net getITerms]] < [llength [$found getITerms]]} {
        set found $net
      }
    }
  }
  if {$found eq ""} {
    error "eco: no existing net carries $role"
  }
  note "reused: $role on [$found getName] from [[driver $found] getName] ([[[driver $found] getMaster] getName])"
  return $found
}

set mode0 [existing "mode bit 0" $::input_mask(rm0)]
# buffered copies of register outputs on the scan path take the new loads off
# the decision's own inputs
set mode1_copy [existing "mode bit 1, complement" [expr {~$::input_mask(rm1) & $::all}]]
set mode2_copy [existing "mode bit 2, complement" [expr {~$::input_mask(rm2) & $::all}]]
set sticky_copy [existing "sticky, complement" [expr {~$::input_mask(sticky) & $::all}]]
set low_modes [existing "mode bits 1 and 0 both low" [expr {~($::input_mask(rm1) | $::input_mask(rm0)) & $::all}]]
set kept0 [existing "last kept digit bit 0" $::input_mask(kept0)]

proc qn {name} {
  return [pin_net [dict get $::stage1 $name] QN]
}

# spares
# A spare is taken by kind from the clusters placed at release 1.0, the
# nearest free one to the point given for its role.
set ::used {}

proc take_spare {kind role point} {
  set best ""
  set best_distance 0
  lassign $point px py
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::used $name]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare for $role"
  }
  dict set ::used [$best getName] [list $role [expr {$best_distance / $::dbu}]]
  return $best
}

proc point_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Each copy of the decision is joined where its slowest loads take it: the
# loads within 50 ps of the copy's worst setup slack go through a NAND2 pair,
# which is faster than an AO22, and the others through an AO22.
estimate_parasitics -placement
report_paths "setup through the released decision, slow corner, placement estimate" \
  -through [get_nets [lmap net $decisions {$net getName}]] -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1
report_paths "hold into the unpack stage register before the change, fast corner, placement estimate" \
  -to [get_cells {u_unpack.stage_rm*}] -path_delay min -corner fast -group_path_count 6 -endpoint_path_count 1
proc load_slack {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [find_timing_paths -through $pin -path_delay max -corner slow]
  return [expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}]
}
set join_groups {}
foreach net $decisions {
  set slacks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend slacks [list $iterm [load_slack $iterm]]
    }
  }
  set slacks [lsort -real -index 1 $slacks]
  set worst [lindex $slacks 0 1]
  set fast {}
  set rest {}
  foreach entry $slacks {
    lassign $entry iterm slack
    set load [list [$iterm getInst] [[$iterm getMTerm] getName]]
    if {$slack < $worst + 50} {
      lappend fast $load
    } else {
      lappend rest $load
    }
    note [format "decision [$net getName] load %s/%s: %.1f ps at the slow corner, placement estimate" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
  lappend join_groups [list $net $fast $rest]
}

# The join and the mode select stand nearest the decision's driver and the
# mode registers; the terms of the round digit, sticky and last digit stand
# nearest those registers, so that each of their nets runs to one cluster.
set decision_point [centre [driver [lindex $decisions 0]]]
set mode_point [point_of [lmap bit {rm0 rm1 rm2} {dict get $::stage1 $bit}]]
set digit_point [point_of [lmap bit {digit0 digit1 digit2 digit3 sticky} {dict get $::stage1 $bit}]]
set joins {}
foreach group $join_groups {
  lassign $group net fast rest
  set here [centre [driver $net]]
  set fast_gates {}
  if {[llength $fast] > 0} {
    set fast_gates [list \
      [take_spare nand2 "join of [$net getName], its slowest loads: old decision unless modes 5 to 7" $here] \
      [take_spare nand2 "join of [$net getName], its slowest loads: new decision on modes 5 to 7" $here] \
      [take_spare nand2 "join of [$net getName], its slowest loads" $here]]
  }
  set rest_gate [expr {[llength $rest] > 0 ? [take_spare ao22 "join of [$net getName], its other loads" $here] : ""}]
  lappend joins [list $net $fast $fast_gates $rest $rest_gate]
}
set select [take_spare nor2 "modes 5 to 7" $mode_point]
set not_select [take_spare inv "not modes 5 to 7" $mode_point]
set mode1 [take_spare inv "mode bit 1" $mode_point]
set mode1_n [take_spare inv "mode bit 1, complement for the new decision" $mode_point]
set kept2 [take_spare inv "last kept digit bit 2" $decision_point]
set kept_xor [take_spare aoi22 "last kept digit bits 2 and 0 differ" $decision_point]
set kept_high [take_spare oai21 "last kept digit bit 3 or 1" $decision_point]
set mode7_no_n [take_spare oai21 "not mode bit 0 with a last digit other than 0 or 5" $decision_point]
set above_half [take_spare oai21 "round digit bit 1, or bit 0 with sticky" $digit_point]
set above_half_n [take_spare inv "neither round digit bit 1 nor bit 0 with sticky" $digit_point]
set half_down [take_spare oai21 "half down: digit above 5, or 5 with sticky" $digit_point]
set discard_low [take_spare nand2 "sticky or round digit bit 0" $digit_point]
set discard_high [take_spare nand2 "round digit bit 2 or 3" $digit_point]
set exact_high [take_spare nor2 "none of sticky and round digit bits 0, 2 and 3" $digit_point]
set mode7_no [take_spare inv "mode bit 0 with a last digit other than 0 or 5" $digit_point]
set up_term [take_spare aoi21 "inexact, unless mode 7 with a last digit other than 0 or 5" $digit_point]
set new_decision [take_spare aoi22 "new decision, complemented: half down on mode 5, else the mode 6 and 7 term" $digit_point]
set infinity_room [take_spare nand2 "not mode 7" [centre $infinity_register]]
set infinity_join [take_spare ao22 "overflow to infinity on modes 5 and 6" [centre $infinity_register]]

# the unpack stage register takes the mode as it is: a true net of each bit
# from an existing inverter on the register's QN, or a spare inverter
set unpack_pins {}
foreach bit {0 1 2} {
  set source [register "u_issue.acc_rm\[$bit\]"]
  set target [register "u_unpack.stage_rm\[$bit\]"]
  set source_n [pin_net $source QN]
  set true ""
  foreach iterm [$source_n getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set true [pin_net $inst Y]
    }
  }
  if {$true eq ""} {
    set inverter [take_spare inv "acc_rm bit $bit, true" [centre $target]]
    lappend unpack_pins [list $target $source_n $inverter]
    note "unpack: stage_rm\[$bit\] from a spare inverter on [$source_n getName]"
  } else {
    lappend unpack_pins [list $target $true ""]
    note "unpack: stage_rm\[$bit\] from [$true getName], the existing inverter [[driver $true] getName] on [$source_n getName]"
  }
}

dict for {name entry} $::used {
  set inst [$block findInst $name]
  lassign $entry role distance
  note [format "spare %-22s %-20s at %s um, %6.1f um from its point  %s" $name [[$inst getMaster] getName] \
    [microns [centre $inst]] $distance $role]
}

# edits
global_route -start_incremental

set ::touched {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

dict for {name entry} $::used {
  [$block findInst $name] setDoNotTouch 0
}

# mode select and mode bit 1
set net_select [new_net rounding_select]
set net_select_n [new_net rounding_select_n]
set net_mode1 [new_net rounding_mode1]
join_pin $select A $mode2_copy
join_pin $select B $low_modes
join_pin $select Y $net_select
join_pin $not_select A $net_select
join_pin $not_select Y $net_select_n
join_pin $mode1 A $mode1_copy
join_pin $mode1 Y $net_mode1
set net_mode1_n [new_net rounding_mode1_n]
join_pin $mode1_n A $net_mode1
join_pin $mode1_n Y $net_mode1_n

# half down: digit bit 3, or bit 2 with bit 1 or with bit 0 and sticky
set net_above_half [new_net rounding_above_half]
set net_above_half_n [new_net rounding_above_half_n]
set net_half_down [new_net rounding_half_down]
join_pin $above_half A1 [qn digit0]
join_pin $above_half A2 $sticky_copy
join_pin $above_half B [qn digit1]
join_pin $above_half Y $net_above_half
join_pin $above_half_n A $net_above_half
join_pin $above_half_n Y $net_above_half_n
join_pin $half_down A1 [qn digit2]
join_pin $half_down A2 $net_above_half_n
join_pin $half_down B [qn digit3]
join_pin $half_down Y $net_half_down

# last kept digit 0 or 5: bits 3 and 1 low, bits 2 and 0 equal
set net_kept2 [new_net rounding_kept2]
set net_kept_xor [new_net rounding_kept_xor]
set net_kept_high [new_net rounding_kept_high]
join_pin $kept2 A [qn kept2]
join_pin $kept2 Y $net_kept2
join_pin $kept_xor A1 $net_kept2
join_pin $kept_xor A2 $kept0
join_pin $kept_xor B1 [qn kept2]
join_pin $kept_xor B2 [qn kept0]
join_pin $kept_xor Y $net_kept_xor
join_pin $kept_high A1 [qn kept3]
join_pin $kept_high A2 [qn kept3]
join_pin $kept_high B [qn kept1]
join_pin $kept_high Y $net_kept_high

# modes 6 and 7: inexact, unless mode 7 with a last digit other than 0 or 5
set net_mode7_no_n [new_net rounding_mode7_no_n]
set net_mode7_no [new_net rounding_mode7_no]
join_pin $mode7_no_n A1 $net_kept_high
join_pin $mode7_no_n A2 $net_kept_xor
join_pin $mode7_no_n B $mode0
join_pin $mode7_no_n Y $net_mode7_no_n
join_pin $mode7_no A $net_mode7_no_n
join_pin $mode7_no Y $net_mode7_no
set net_discard_low [new_net rounding_discard_low]
set net_discard_high [new_net rounding_discard_high]
set net_exact_high [new_net rounding_exact_high]
set net_up_term [new_net rounding_up_term]
join_pin $discard_low A $sticky_copy
join_pin $discard_low B [qn digit0]
join_pin $discard_low Y $net_discard_low
join_pin $discard_high A [qn digit2]
join_pin $discard_high B [qn digit3]
join_pin $discard_high Y $net_discard_high
join_pin $exact_high A $net_discard_low
join_pin $exact_high B $net_discard_high
join_pin $exact_high Y $net_exact_high
join_pin $up_term A1 $net_exact_high
join_pin $up_term A2 $net_above_half_n
join_pin $up_term B $net_mode7_no
join_pin $up_term Y $net_up_term

# the new decision's complement, and the joins on modes 5 to 7
set net_new_decision_n [new_net rounding_new_decision_n]
set joined_nets {}
join_pin $new_decision A1 $net_mode1_n
join_pin $new_decision A2 $net_half_down
join_pin $new_decision B1 $net_mode1
join_pin $new_decision B2 $net_up_term
join_pin $new_decision Y $net_new_decision_n
foreach entry $joins {
  lassign $entry decision fast fast_gates rest rest_gate
  if {[llength $fast] > 0} {
    lassign $fast_gates keep_old take_new output
    set net_keep_old [new_net "rounding_[$decision getName]_old"]
    set net_take_new [new_net "rounding_[$decision getName]_new"]
    set joined [new_net "rounding_[$decision getName]_fast"]
    join_pin $keep_old A $decision
    join_pin $keep_old B $net_select_n
    join_pin $keep_old Y $net_keep_old
    join_pin $take_new A $net_new_decision_n
    join_pin $take_new B $net_select
    join_pin $take_new Y $net_take_new
    join_pin $output A $net_keep_old
    join_pin $output B $net_take_new
    join_pin $output Y $joined
    foreach load $fast {
      join_pin {*}$load $joined
    }
    lappend joined_nets $joined
    note "join [$output getName]: [llength $fast] loads of [$decision getName] moved to [$joined getName]:\
      [lmap load $fast {format %s/%s [[lindex $load 0] getName] [lindex $load 1]}]"
  }
  if {[llength $rest] > 0} {
    set joined [new_net "rounding_[$decision getName]"]
    join_pin $rest_gate A1 $net_select
    join_pin $rest_gate A2 $net_new_decision_n
    join_pin $rest_gate B1 $net_select_n
    join_pin $rest_gate B2 $decision
    join_pin $rest_gate Y $joined
    foreach load $rest {
      join_pin {*}$load $joined
    }
    lappend joined_nets $joined
    note "join [$rest_gate getName]: [llength $rest] loads of [$decision getName] moved to [$joined getName]:\
      [lmap load $rest {format %s/%s [[lindex $load 0] getName] [lindex $load 1]}]"
  }
}

# overflow to infinity also on modes 5 and 6
set net_infinity_room [new_net rounding_infinity_room]
set net_infinity [new_net rounding_infinity]
join_pin $infinity_room A $net_mode1
join_pin $infinity_room B $mode0
join_pin $infinity_room Y $net_infinity_room
join_pin $infinity_join A1 $net_select
join_pin $infinity_join A2 $net_infinity_room
join_pin $infinity_join B1 $infinity
join_pin $infinity_join B2 $infinity
join_pin $infinity_join Y $net_infinity
join_pin $infinity_register D $net_infinity

# unpack stage register
set released_mapping {}
foreach entry $unpack_pins {
  lassign $entry target net inverter
  lappend released_mapping [driver [pin_net $target D]]
  if {$inverter ne ""} {
    set true [new_net "rounding_[string map {. _ \[ _ \] {}} [$target getName]]"]
    join_pin $inverter A $net
    join_pin $inverter Y $true
    set net $true
  }
  join_pin $target D $net
}

# the released mapping's gates that are now left without a load
set unloaded {}
while {[llength $released_mapping] > 0} {
  set inst [lindex $released_mapping 0]
  set released_mapping [lrange $released_mapping 1 end]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || $output eq "" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
    continue
  }
  lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set source [driver [$iterm getNet]]
      if {$source ne "" && ![is_register $source]} {
        lappend released_mapping $source
      }
    }
  }
}
note "left without a load: [lsort -unique $unloaded]"

# the changed paths on placement estimates, as the load slacks above were taken
estimate_parasitics -placement
report_paths "setup through the joined decision, slow corner, placement estimate" \
  -through [get_nets [lmap net $joined_nets {$net getName}]] -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1
report_paths "hold into the unpack stage register, fast corner, placement estimate" \
  -to [get_cells [lmap entry $unpack_pins {[lindex $entry 0] getName}]] -path_delay min -corner fast -group_path_count 6 -endpoint_path_count 1

# tie nets keep their dont_touch once the taken pins are off them
dict for {name net} $::touched {
  if {[string match spare_*_low_* $name]} {
    $net setDoNotTouch 1
  }
}

# routing: only the touched nets lose their wires
dict for {name net} $::touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "routing: [dict size $::touched] nets routed again: [lsort [dict keys $::touched]]"

# the changed paths on global routes, before detailed routing
estimate_parasitics -global_routing
report_paths "setup through the joined decision, slow corner, global routes" \
  -through [get_nets [lmap net $joined_nets {$net getName}]] -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1
report_paths "setup into stage2_infinity, slow corner, global routes" \
  -to [get_pins -of_objects [get_cells [$infinity_register getName]] -filter "direction == input"] -path_delay max -corner slow
report_paths "hold into the unpack stage register, fast corner, global routes" \
  -to [get_cells [lmap entry $unpack_pins {[lindex $entry 0] getName}]] -path_delay min -corner fast -group_path_count 6 -endpoint_path_count 1

# supply straps over the SRAMs, before detailed routing checks the layout
if {[info exists ::env(STRAP_RESPIN)] && $::env(STRAP_RESPIN) ne ""} {
  source $::env(STRAP_RESPIN)
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_rounding_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_rounding_antennas.rpt
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
