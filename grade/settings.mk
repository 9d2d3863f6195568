# the names that every grade and derivative takes from its folder; included first by
# grade/$(GRADE)/settings.mk, which then sets what is its own
GRADE_DIR := grade/$(GRADE)
FLOW_NAME := grade-$(GRADE)
FLOW_CONFIG := $(GRADE_DIR)/config.mk
FLOW_CONFIG_FILES := flow/config.mk $(GRADE_DIR)/config.mk
FLOW_SDC := $(GRADE_DIR)/flow.sdc
CROSSINGS_SDC_FILE := $(GRADE_DIR)/crossings.sdc
FUNC_SDC := $(GRADE_DIR)/func.sdc
SHIFT_SDC := $(GRADE_DIR)/shift.sdc
SIGNOFF_CONFIG := signoff/ddsu_$(GRADE).toml
SIGNOFF_NAME := ddsu_$(GRADE)

# synthesis reads a copy that holds the patched RTL and the grade's constraints
SYNTH_TREE := $(CURDIR)/build/$(FLOW_NAME)/tree
SYNTH_INPUTS = $(RTL) eco/single_issue/rtl.patch $(FLOW_SDC) $(CROSSINGS_SDC_FILE) tools/synth.tcl tools/tools.mk tools/copy.mk

VIEWS_DIR := $(CURDIR)/build/$(FLOW_NAME)/views
CHECKS_DIR := build/$(FLOW_NAME)/checks
LAYOUT_PICTURE := runs/layout-$(GRADE).png
FOURSTATE_NETLIST = $(ECO_RESULTS)/6_final.v
