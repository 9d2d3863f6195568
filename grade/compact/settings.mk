# the compact derivative: release 1.1's patched sources at 900 MHz, built again
# from synthesis in the smaller die of doc/plan.rst, Compact derivative
include grade/settings.mk
HANDOFF_RELEASE := 1.3

# its constraint files source the release files, so the synthesis copy holds those too
GRADE_SDC_FILES := $(FLOW_SDC) $(CROSSINGS_SDC_FILE) $(GRADE_DIR)/single_issue.sdc
GRADE_TREE_EXTRA := constraints/flow.sdc constraints/crossings.sdc
SYNTH_INPUTS += $(GRADE_DIR)/single_issue.sdc $(GRADE_TREE_EXTRA)

# the derivative's own starting utilization (doc/design_review.rst, C2)
OUTLINE_ARGS := --utilization 60.6

# synthesis may read the release constraints that the derivative's files source
SYNTH_SETTINGS := SYNTH_SDC_DIRS=constraints

# its hand-off constraints stand alone, and sign-off reads them (doc/design_review.rst, C3);
# their port delays are 5 ps stricter than the budgets, since the reference register lay
# up to 2.5 ps from the mean clock arrival at sign-off's corners (run 24)
HANDOFF_SDC_DIR := $(GRADE_DIR)/handoff
HANDOFF_SDC_MARGIN_PS := 5
VIEWS_INPUTS := scripts/reference_pins.tcl scripts/handoff_sdc.py $(GRADE_DIR)/single_issue.sdc \
	constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc \
	$(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc
