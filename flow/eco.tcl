source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/6_eco.rpt

# parasitics
# Sign-off's own extraction is read where a run has left it; else the routed
# wires are extracted here with the platform's rules. The timer takes an
# extraction only through a SPEF.
define_process_corner -ext_model_index 0 X
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  foreach {corner spef} $::env(ECO_SPEF) {
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_input.spef
  read_spef $::env(RESULTS_DIR)/6_eco_input.spef
}

proc eco_figures {label} {
  global report
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set line [format "%-7s setup %8.2f  tns %10.2f  hold %8.2f  slew misses %5d  cap misses %5d" \
    $label $setup $tns $hold $slews $caps]
  puts "eco: $line"
  set channel [open $report a]
  puts $channel $line
  close $channel
}

file delete $report
eco_figures before

# placement and pins before the repair
# A power recovery (ECO_RECOVER_MARGIN) swaps cells to a higher threshold
# voltage, which keeps their footprint and pins, so those cells are compared
# without the flavour and keep their place and wires.
set recover [env_var_exists_and_non_empty ECO_RECOVER_MARGIN]
proc eco_cell {inst} {
  global recover
  set master [[$inst getMaster] getName]
  if {$recover} {
    regsub {_(L|R|SL)$} $master {} master
  }
  return [list $master {*}[$inst getLocation]]
}
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [eco_cell $inst]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

# power recovery
# With ECO_RECOVER_MARGIN set, each SLVT cell and then each LVT cell whose
# output keeps that much setup slack on the extracted wires moves to the next
# higher threshold voltage, most slack first; a swap that leaves less is taken
# back. Clock tree cells and the SRAMs are left as they are.
proc eco_cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return -1e30
    }
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$recover} {
  set margin $::env(ECO_RECOVER_MARGIN)
  foreach {from to} {SL L L R} {
    set candidates {}
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {[get_property $cell is_memory] || ![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} continue
      set target [get_lib_cells -quiet */$stem$to]
      set slack [eco_cell_slack $cell]
      if {$target eq "" || $slack < $margin || $slack > 1e20} continue
      lappend candidates [list $cell $master [get_name [lindex $target 0]] $slack]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
      lassign $candidate cell master target
      if {[eco_cell_slack $cell] < $margin} continue
      replace_cell $cell $target
      if {[eco_cell_slack $cell] < $margin} {
        replace_cell $cell $master
      } else {
        incr swapped
      }
    }
    puts "eco: $swapped of [llength $candidates] cells from $from to $to"
  }
  eco_figures power
}

# repair
# Each repair runs only where the extracted figures miss a limit or a margin,
# so a clean block passes through unchanged. ECO_REPAIR_ARGS holds the
# router's own options that keep a repair to the failing paths.
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set setup_missed [expr {[sta::worst_slack -max] < $setup_margin}]
set hold_missed [expr {[sta::worst_slack -min] < $hold_margin}]
set repair_args [expr {[env_var_exists_and_non_empty ECO_REPAIR_ARGS] ? $::env(ECO_REPAIR_ARGS) : {}}]

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
eco_figures global
if {$limits_missed} {
  repair_design_helper
}
if {$setup_missed} {
  repair_timing_helper -setup {*}$repair_args
}
if {$hold_missed} {
  repair_timing_helper -hold {*}$repair_args
}

# only new and resized cells move in legalization
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $moved] cells placed anew, [dict size $touched] nets to route again"

# routing
# On a routed block the router can stop at a pin without access (DRT-1231) on
# nets that were not touched; every wire is then taken up and the block is
# routed again from its guides.
if {[dict size $touched] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: detailed_route stopped ($message), routing every net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# figures after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
eco_figures after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
