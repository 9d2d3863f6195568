# the compact derivative on release 1.0's settings; what differs is set below
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/grade/compact
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade-compact/tree/rtl/*.v))
export SDC_FILE = $(GRADE_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(GRADE_DIR)/crossings.sdc

# the die of doc/plan.rst, Compact derivative: 2,380 sites by 317 rows, sized for
# 62% density after repair over the core less the SRAM row's footprint
export FLOOR_UTILIZATION = 60.6
export FLOOR_CORE_SIZE = 128.520 85.590

# Closure by class, each change decided at global route (doc/plan.rst, Compact
# derivative, Closure; runs/r23-compact-closure.rst)

# Global placement judges routes against the capacity that the router will
# have, layer adjustments included, and pads the cells named below.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement.tcl

# Repair grows the cells by about 7% after global placement, most of it in the
# multipliers' bands, and the placer's three rounds of swelling end some 10%
# above whatever they aim at. Aimed at 1.0 of the routes' capacity, the trial
# left 35 gcell edges over; at 0.9 10 to 20 over two placement draws, at 0.8 2
# to 4, and at 0.7 1 to 4, with better setup slack.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7

# Horizontal tracks bind: in the middle of the digit field about 1,230 nets cross
# each north-south line, against some 1,330 horizontal tracks over the field's
# 40 um. The M6 straps take 13% of M6; at twice the pitch they take 7%, which
# gives about 3% more horizontal tracks (doc/plan.rst, Compact derivative, Grid).
export PDN_M6_PITCH = 8.64

# The gcells over capacity hold 2.8 times the full adders' share of the cells and
# 1.7 times the scan flops', five signal pins each on a small footprint: one site
# either side of each gives their pins room on M2.
export PLACE_PAD_MASTERS = FAx1_ASAP7_75t_* SDFHx*_ASAP7_75t_*
export PLACE_PAD_SITES = 1
