source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_report $::env(REPORTS_DIR)/6_eco_single_issue.txt
file delete $::eco_report

proc note {line} {
  puts "eco: $line"
  set channel [open $::eco_report a]
  puts $channel $line
  close $channel
}

# lookups
# Every object is found from a register of the RTL or from a port, and the
# gates around it are checked against what the release's netlist holds, so
# that the script stops on any other database.
# a register by its RTL name, as the netlist writes it: NAME$CELL_KIND, with
# the brackets of a bit index escaped in the database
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

proc expect_cell {inst prefix} {
  if {$inst eq ""} {
    error "eco: no cell where $prefix was expected"
  }
  set master [[$inst getMaster] getName]
  if {![string match $prefix* $master]} {
    error "eco: [$inst getName] is $master, expected $prefix"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port that a register's clock pin comes from, through buffers and gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    set input [expr {[$source findITerm A] ne "NULL" ? "A" : "CLK"}]
    set net [pin_net $source $input]
  }
  error "eco: no clock port behind [$inst getName]"
}

# release 1.0's registers and the nets around them
set enable [register u_ring.enable]
set enable_d [driver [pin_net $enable D]]
expect_cell $enable_d AO32
set load [pin_net $enable_d A1]
set not_load [pin_net $enable_d B2]
set ring_reset_n [pin_net $enable_d A3]
set inverter [driver $not_load]
expect_cell $inverter INV
if {[pin_net $inverter A] ne $load} {
  error "eco: [$not_load getName] is not the complement of [$load getName]"
}

set ring_data_port [$block findBTerm {ring_in_data[1]}]
set ring_data [$ring_data_port getNet]
set ring_data_buffer {}
foreach iterm [$ring_data getITerms] {
  set ring_data_buffer [$iterm getInst]
}
expect_cell $ring_data_buffer BUF
set ring_data [pin_net $ring_data_buffer Y]

set stage0 [register u_ring.u_enable_sync.stage0]
set stage1 [register u_ring.u_enable_sync.stage1]
set stage1_d [driver [pin_net $stage1 D]]
expect_cell $stage1_d NOR2
if {[pin_net $stage1_d A] ne [pin_net $stage0 QN]} {
  error "eco: the enable synchronizer's second stage does not take the first"
}
set table_reset [pin_net $stage1_d B]
set enable_sync_n [pin_net $stage1 QN]

set enable_sync {}
foreach iterm [$enable_sync_n getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set enable_sync [pin_net $inst Y]
  }
}
if {$enable_sync eq ""} {
  error "eco: no inverter on the synchronized enable"
}

set slot0_n [pin_net [register {u_issue.slot_taken[0]}] QN]
set slot1_n [pin_net [register {u_issue.slot_taken[1]}] QN]

# the ready term is written out once for iss_ready and once for accept; each
# copy takes the synchronized enable and "not both slots held"
set ready_pins {}
foreach iterm [$enable_sync getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$other isOutputSignal]} {
      continue
    }
    set source [driver $net]
    if {$source ne ""} {
      if {[string match OR2* [[$source getMaster] getName]]
          && [lsort [list [pin_net $source A] [pin_net $source B]]] eq [lsort [list $slot0_n $slot1_n]]} {
        lappend ready_pins $iterm
      }
    }
  }
}
if {[llength $ready_pins] != 2} {
  error "eco: [llength $ready_pins] copies of the ready term, expected 2"
}

set answer6 [register {u_ring.answer[6]}]
set answer6_d [driver [pin_net $answer6 D]]
expect_cell $answer6_d AND2
set table_data6 [pin_net $answer6_d A]
set not_status [pin_net $answer6_d B]
set status_inverter [driver $not_status]
expect_cell $status_inverter INV
set status [pin_net $status_inverter A]

note "release 1.0 nets: load [$load getName], not load [$not_load getName], ring reset [$ring_reset_n getName],\
  ring data 1 [$ring_data getName], table reset low [$table_reset getName], enable sync low [$enable_sync_n getName],\
  ready copies [lmap t $ready_pins {[$t getInst] getName}], status select [$status getName]"

# spares
# A spare is taken by kind from the clusters placed at release 1.0, the
# nearest free one to the logic that it joins.
set ::used {}

proc free_spares {kind} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_(\[a-z0-9\]+)_${kind}_\[0-9\]+\$" $name -> cluster] && ![dict exists $::used $name]} {
      lappend free [list $cluster $inst]
    }
  }
  return $free
}

proc distance {inst point} {
  lassign [centre $inst] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py)}]
}

proc point_of {args} {
  set sum_x 0
  set sum_y 0
  foreach inst $args {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $args]}] [expr {$sum_y / [llength $args]}]]
}

proc take_spare {kind role point} {
  set best ""
  foreach entry [free_spares $kind] {
    set inst [lindex $entry 1]
    if {$best eq "" || [distance $inst $point] < [distance $best $point]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare for $role"
  }
  dict set ::used [$best getName] $role
  return $best
}

# two flops side by side: the nearest cluster with two free
proc take_spare_pair {kind roles point} {
  set clusters {}
  foreach entry [free_spares $kind] {
    dict lappend clusters [lindex $entry 0] [lindex $entry 1]
  }
  set best {}
  set best_distance {}
  dict for {cluster insts} $clusters {
    if {[llength $insts] < 2} {
      continue
    }
    set pair [lrange [lsort -command [list compare_distance $point] $insts] 0 1]
    set far [distance [lindex $pair 1] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $pair
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco: no cluster with two free $kind spares"
  }
  foreach inst $best role $roles {
    dict set ::used [$inst getName] $role
  }
  return $best
}

proc compare_distance {point a b} {
  return [expr {[distance $a $point] < [distance $b $point] ? -1 : 1}]
}

set control [take_spare sdfh "single_issue, ring domain" [centre $enable]]
lassign [take_spare_pair sdfh {"synchronizer first stage" "synchronizer second stage"} [point_of $stage0 $stage1]] sync0 sync1

set ring_inverter [take_spare inv "single_issue fed back to the mux" [centre $enable]]
set data_gate [take_spare nand2 "ring data bit 1 and ring reset" [centre $enable]]
set data_inverter [take_spare inv "ring data bit 1 and ring reset" [centre $enable]]
set ring_mux [take_spare ao22 "control write or hold" [centre $enable]]
set sync0_gate [take_spare nor2 "first stage reset" [centre $sync0]]
set sync1_gate [take_spare nor2 "second stage reset" [centre $sync1]]
set ready_copies [lmap iterm $ready_pins {$iterm getInst}]
set core_inverter [take_spare inv "single_issue, core domain" [point_of $sync1 {*}$ready_copies]]
set slot_gate [take_spare nand2 "either slot held" [point_of {*}$ready_copies]]
set ready_gate [take_spare aoi21 "enable unless single issue and a slot held" [point_of {*}$ready_copies]]
set status_mux [take_spare ao22 "status word bit 6" [centre $answer6]]

dict for {name role} $::used {
  lassign [centre [$block findInst $name]] x y
  note [format "spare %-22s %-12s at %7.3f %7.3f um  %s" $name [[[$block findInst $name] getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $role]
}

# the scan inputs that a flop's output drives
proc scan_inputs_after {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}
  }]
}

# scan: each new flop goes into the chain of its own clock after a chain
# flop that is no synchronizer stage, and the pair stays in order, so that no
# chain ends on a first stage. The nearest such flop on the new flop's own
# clock net is taken first: with the same leaf at both ends the shift path's
# hold margin does not rest on the skew between leaves.
proc chain_predecessor {clock clock_net point} {
  set best ""
  set best_same 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name] || [string match *stage* $name]} {
      continue
    }
    if {[llength [scan_inputs_after $inst]] != 1 || [clock_root $inst] ne $clock} {
      continue
    }
    set same [expr {[pin_net $inst CLK] eq $clock_net}]
    if {$best eq "" || $same > $best_same || ($same == $best_same && [distance $inst $point] < [distance $best $point])} {
      set best $inst
      set best_same $same
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop on $clock"
  }
  return $best
}

set ring_clock [clock_root $enable]
set core_clock [clock_root $stage0]
set ring_previous [chain_predecessor $ring_clock [pin_net $enable CLK] [centre $control]]
set core_previous [chain_predecessor $core_clock [pin_net $stage0 CLK] [point_of $sync0 $sync1]]
note "scan: [$control getName] after [$ring_previous getName] ($ring_clock);\
  [$sync0 getName] and [$sync1 getName] after [$core_previous getName] ($core_clock)"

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

dict for {name role} $::used {
  [$block findInst $name] setDoNotTouch 0
}

# ring domain: control register bit 1
set net_ring_n [new_net single_issue_ring_n]
set net_ring [new_net single_issue_ring]
set net_data_n [new_net single_issue_data_n]
set net_data [new_net single_issue_data]
set net_ring_next [new_net single_issue_ring_next]
join_pin $data_gate A $ring_data
join_pin $data_gate B $ring_reset_n
join_pin $data_gate Y $net_data_n
join_pin $data_inverter A $net_data_n
join_pin $data_inverter Y $net_data
join_pin $ring_inverter A $net_ring_n
join_pin $ring_inverter Y $net_ring
join_pin $ring_mux A1 $load
join_pin $ring_mux A2 $net_data
join_pin $ring_mux B1 $not_load
join_pin $ring_mux B2 $net_ring
join_pin $ring_mux Y $net_ring_next
join_pin $control D $net_ring_next
join_pin $control QN $net_ring_n
join_pin $control CLK [pin_net $enable CLK]
note "clock [$control getName] [$enable getName] [[pin_net $enable CLK] getName]"

# the synchronizer's second bit, on the clock of the enable's stages
set net_sync0_d [new_net single_issue_sync0_d]
set net_sync0_n [new_net single_issue_sync0_n]
set net_sync1_d [new_net single_issue_sync1_d]
set net_core_n [new_net single_issue_core_n]
join_pin $sync0_gate A $net_ring_n
join_pin $sync0_gate B $table_reset
join_pin $sync0_gate Y $net_sync0_d
join_pin $sync0 D $net_sync0_d
join_pin $sync0 QN $net_sync0_n
join_pin $sync0 CLK [pin_net $stage0 CLK]
join_pin $sync1_gate A $net_sync0_n
join_pin $sync1_gate B $table_reset
join_pin $sync1_gate Y $net_sync1_d
join_pin $sync1 D $net_sync1_d
join_pin $sync1 QN $net_core_n
join_pin $sync1 CLK [pin_net $stage1 CLK]
note "clock [$sync0 getName] [$stage0 getName] [[pin_net $stage0 CLK] getName]"
note "clock [$sync1 getName] [$stage1 getName] [[pin_net $stage1 CLK] getName]"

# core domain: the ready term and status bit 6
set net_core [new_net single_issue_core]
set net_slot_held [new_net single_issue_slot_held]
set net_ready_enable [new_net single_issue_ready_enable]
set net_status [new_net single_issue_status]
join_pin $core_inverter A $net_core_n
join_pin $core_inverter Y $net_core
join_pin $slot_gate A $slot0_n
join_pin $slot_gate B $slot1_n
join_pin $slot_gate Y $net_slot_held
join_pin $ready_gate A1 $net_core
join_pin $ready_gate A2 $net_slot_held
join_pin $ready_gate B $enable_sync_n
join_pin $ready_gate Y $net_ready_enable
foreach iterm $ready_pins {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $net_ready_enable
}
join_pin $status_mux A1 $status
join_pin $status_mux A2 $net_core
join_pin $status_mux B1 $not_status
join_pin $status_mux B2 $table_data6
join_pin $status_mux Y $net_status
join_pin $answer6 D $net_status

# scan stitching
set ring_next [lindex [scan_inputs_after $ring_previous] 0]
join_pin $control SI [pin_net $ring_previous QN]
join_pin $control SE [pin_net $ring_previous SE]
join_pin [$ring_next getInst] SI $net_ring_n
set core_next [lindex [scan_inputs_after $core_previous] 0]
join_pin $sync0 SI [pin_net $core_previous QN]
join_pin $sync0 SE [pin_net $core_previous SE]
join_pin $sync1 SI $net_sync0_n
join_pin $sync1 SE [pin_net $core_previous SE]
join_pin [$core_next getInst] SI $net_core_n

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
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_single_issue_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_single_issue_antennas.rpt
check_placement

# the new crossing, from release 1.1's own constraints, which name the spares
# and must name the ones taken here
set channel [open $::env(ECO_CROSSINGS)]
set crossings [read $channel]
close $channel
foreach inst [list $control $sync0] {
  if {![regexp "\\m[$inst getName]\\M" $crossings]} {
    error "eco: $::env(ECO_CROSSINGS) does not name [$inst getName]"
  }
}
source $::env(ECO_CROSSINGS)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
