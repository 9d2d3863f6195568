# the 1.0 GHz grade on release 1.0's settings; what differs is set below
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/grade/1ghz
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade-1ghz/tree/rtl/*.v))
export SDC_FILE = $(GRADE_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(GRADE_DIR)/crossings.sdc
