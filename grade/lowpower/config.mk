# the low-power build on release 1.0's settings and die; what differs is set below
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/grade/lowpower
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade-lowpower/tree/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/grade/compact/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(PROJECT_DIR)/grade/compact/crossings.sdc

# the SRAM clock gates go beside their SRAMs' clock pins, then the slice placement runs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/ram_gates.tcl
