# the low-power build on release 1.0's settings and die; what differs is set below
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/grade/lowpower
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade-lowpower/tree/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/grade/compact/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(PROJECT_DIR)/grade/compact/crossings.sdc

# the SRAM clock gates go beside their SRAMs' clock pins, then the slice placement runs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/ram_gates.tcl

# Closure, each change decided from run 26 (doc/plan.rst, Low-power build, Closure)

# Global placement judges routes against the capacity that the router will
# have and aims its swelling of cells at 0.85 of it: over two draws global
# route left 11 and 12 gcell edges over the adjusted capacity, against 28 to
# 32 with release 1.0's placement, for the same wire. An aim of 0.8 left 5
# and 7 for 3% more wire, and 0.7 none for 15% more.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# Repair at global route left 16.3% of the cells SLVT where release 1.0 has
# 8.9%, and the logic drew 0.19 mW more than release 1.1's, 0.13 mW of it
# standard-cell leakage. The ECO stage moves each cell that keeps 25 ps of
# setup slack to a higher threshold voltage.
export ECO_RECOVER_MARGIN = 25
