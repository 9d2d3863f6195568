# This file is both the PRE_CTS and the POST_CTS hook of the clock tree step:
# the first pass sets up the tree, the second repairs timing against it.

if {![info exists ::clock_tree_prepared]} {
  set ::clock_tree_prepared 1

  # clock wires are estimated on M5, where the tree is routed
  set_wire_rc -clock -layer M5

  # the flow's CTS_ARGS replaces its own options, buffer list included
  set_cts_config -buf_list $::env(CTS_BUF_LIST)

  # spare cells go in before the tree, on the detailed placement
  source $::env(SPARE_CELLS_TCL)

  # The SRAM clock pins stay on the net, so that the builder balances them
  # with the registers; hung on a leaf after the tree they came 23 to 41 ps
  # late.
  return
}

# constraints against the built tree
# SDC_FILE is gone by this step, so the flow passes the path on its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose

# reports
report_clock_skew -setup > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
