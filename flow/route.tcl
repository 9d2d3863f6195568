# This file is both the PRE_GLOBAL_ROUTE and the POST_GLOBAL_ROUTE hook; the
# second pass is the one that finds global routes in place.

if {![grt::have_routes]} {

  # routing layers and their adjustments
  source [file join [file dirname [info script]] layers.tcl]

  # The platform gives M8 and M9 no resistance, which stops the final drop
  # analysis; these are the extraction rules' values, and they stay in the
  # database for the later steps.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  return
}

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# reports
report_worst_slack -max
report_worst_slack -min
report_tns
