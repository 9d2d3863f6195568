source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_report $::env(REPORTS_DIR)/6_eco_ordering.txt
file delete $::eco_report

proc note {line} {
  puts "eco: $line"
  set channel [open $::eco_report a]
  puts $channel $line
  close $channel
}

proc report_paths {title args} {
  note $title
  set file [file join $::env(REPORTS_DIR) ordering_paths.part]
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

proc age_paths {estimate} {
  set pin [get_pins [[dict get $::registers older] getName]/D]
  report_paths "setup into the age register, slow corner, $estimate" -to $pin -path_delay max -corner slow
  report_paths "hold into the age register, fast corner, $estimate" -to $pin -path_delay min -corner fast
}

# lookups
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
# A net's function is a truth table over the twelve registers below, held as
# one integer of 4096 bits, so a gate is evaluated for every combination at once.
set inputs {
  older u_iter.older reset u_core_reset.clocked_stage1
  valid u_unpack.unp_valid slot u_unpack.unp_slot active0 u_iter.active[0] active1 u_iter.active[1]
  select_valid u_iter.select_valid select_last u_iter.select_last select_slot u_iter.select_slot
  kind0 u_iter.select_kind[0] kind1 u_iter.select_kind[1] kind2 u_iter.select_kind[2]
}
set ::combinations [expr {1 << ([llength $inputs] / 2)}]
set ::all [expr {(1 << $::combinations) - 1}]
set ::table {}
set ::registers {}
set index 0
foreach {name rtl} $inputs {
  set inst [register $rtl]
  if {![is_register $inst]} {
    error "eco: $rtl is not a register"
  }
  dict set ::registers $name $inst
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
set register_table $::table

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

# the function of a net, or "" where it depends on anything but the registers above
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

proc reference {test} {
  set result 0
  for {set combination 0} {$combination < $::combinations} {incr combination} {
    foreach name [array names ::input_bit] {
      set $name [expr {($combination >> $::input_bit($name)) & 1}]
    }
    set release [expr {$select_valid && $select_last && $kind0 + 2 * $kind1 + 4 * $kind2 == 5}]
    set other_free [expr {$slot ? !$active0 : !$active1}]
    set other_release [expr {$release && $select_slot != $slot}]
    set older_release [expr {$release && $select_slot == $older}]
    if [expr $test] {
      set result [expr {$result | (1 << $combination)}]
    }
  }
  return $result
}

# the age rule of every release so far, and the mended one, with the
# synchronous reset; a multiply-back's last pass is select_kind 5
set released [reference {$reset && ($valid && $other_free ? $slot : $older)}]
set mended [reference {$reset && ($valid && ($other_free || $other_release) ? $slot : ($older_release ? !$older : $older))}]
set release0_n [reference {!($release && !$select_slot)}]
set release1_n [reference {!($release && $select_slot)}]

# the age register's input
# The released logic is AO32-shaped: the new slot where the other is free, or
# the held age. The held age enters on one pin as the true register value;
# that pin alone takes the mended hold term, which is the other slot after any
# release and the held age otherwise.
set older_register [dict get $::registers older]
set older_input [pin_net $older_register D]
if {[function_of $older_input] ne $released} {
  error "eco: [$older_input getName] at u_iter.older/D is not the released age rule"
}
set cone {}
set queue [list $older_input]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set source [driver $net]
  if {$source eq "" || [is_register $source] || [dict exists $cone [$source getName]]} {
    continue
  }
  dict set cone [$source getName] $source
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set hold_pins {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [function_of [$iterm getNet]] eq $::input_mask(older)} {
      lappend hold_pins $iterm
    }
  }
}
if {[llength $hold_pins] != 1} {
  error "eco: the held age enters the input's logic on [llength $hold_pins] pins"
}
set hold_pin [lindex $hold_pins 0]
set hold_gate [$hold_pin getInst]
set held_age [$hold_pin getNet]
foreach iterm [$hold_gate getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne $older_input} {
    error "eco: [$hold_gate getName] does not drive u_iter.older/D"
  }
}
note "age input: [$older_input getName] from [$hold_gate getName] ([[$hold_gate getMaster] getName]),\
  held age on [[$hold_pin getMTerm] getName] from [[driver $held_age] getName]"

# existing release terms, complemented
set select_cone {}
set queue [lmap bit {select_valid select_last select_slot kind0 kind1 kind2} {pin_net [dict get $::registers $bit] QN}]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $select_cone [$net getName]]} {
    continue
  }
  dict set select_cone [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_register $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [function_of [$other getNet]] ne ""} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
proc existing {role function} {
  set found ""
  dict for {name net} $::select_cone {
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
set release0_net [existing "no release of slot 0" $release0_n]
set release1_net [existing "no release of slot 1" $release1_n]

# spares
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
    if {[[$inst findITerm Y] getNet] ne "NULL" && [llength [[[$inst findITerm Y] getNet] getITerms]] > 1} {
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

estimate_parasitics -placement
age_paths "placement estimate, before the change"

# the hold term: release of slot 0, or the held age without a release of slot 1
set here [centre $hold_gate]
set keep_gate [take_spare nand2 "held age unless slot 1 is released" $here]
set hold_term_gate [take_spare nand2 "mended hold term" $here]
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

set net_keep [new_net ordering_keep_n]
set net_hold [new_net ordering_hold]
join_pin $keep_gate A $held_age
join_pin $keep_gate B $release1_net
join_pin $keep_gate Y $net_keep
join_pin $hold_term_gate A $release0_net
join_pin $hold_term_gate B $net_keep
join_pin $hold_term_gate Y $net_hold
join_pin $hold_gate [[$hold_pin getMTerm] getName] $net_hold

# the edited input against the mended rule
set ::table $register_table
if {[function_of $older_input] ne $mended} {
  error "eco: the edited input of u_iter.older is not the mended age rule"
}
note "age input after the change: the mended rule over [llength [array names ::input_bit]] registers ($::combinations combinations)"

estimate_parasitics -placement
age_paths "placement estimate"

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

estimate_parasitics -global_routing
age_paths "global routes"
report_paths "setup, worst of the clock, slow corner, global routes" -path_delay max -corner slow -group_path_count 1

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_ordering_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_ordering_antennas.rpt
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
