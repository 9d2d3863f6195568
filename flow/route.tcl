# This file is both the PRE_GLOBAL_ROUTE and the POST_GLOBAL_ROUTE hook; the
# second pass is the one that finds global routes in place.

if {![grt::have_routes]} {

  # routing layers
  # Signals and the tree stay on M2 to M7 (M1 holds the cell pins), M8 and M9
  # carry only the supply mesh.
  set_routing_layers -signal M2-M7 -clock M4-M7

  # layer adjustments
  # M2 and M3 lose most tracks to cell pins and rails, M5 and M6 to the straps.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.25
  set_global_routing_layer_adjustment M6 0.25
  set_global_routing_layer_adjustment M7 0.15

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
