# the wide-memory derivative on release 1.0's settings and die; what differs is set below
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/grade/widemem
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade-widemem/tree/rtl/*.v))
export SDC_FILE = $(GRADE_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(PROJECT_DIR)/grade/compact/crossings.sdc

# the two 256x128 SRAMs; the release constraints' derate names the 256x64 view,
# so the flow reads that view too, though no instance uses it
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: both SRAMs stand north-south at the east edge, flush with the
# core's north edge, their pins facing one 10.8 um channel and their clock
# pins at the south end (doc/plan.rst, Wide-memory derivative, Floorplan)
export MACRO_PLACEMENT_TCL = $(GRADE_DIR)/macros.tcl
export MACRO_ARRANGEMENT ?= facing
export PDN_MACRO_ORIENT = MX R180

# the gates go by their SRAMs' clock pins, then the slice placement of the
# narrow field runs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/ram_gates.tcl
export RAM_GATE_COUNT = 2
export SLICE_PLACEMENT_TCL = $(GRADE_DIR)/slice.tcl

# closure settings of the low-power build
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export ECO_RECOVER_MARGIN = 25

# the digit field lies west of the SRAMs, for the spare clusters as for the slices
export FIELD_WEST_OF_MACROS = 1
