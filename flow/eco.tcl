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
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
  if {[dict exists $cells $name] && [dict get $cells $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
