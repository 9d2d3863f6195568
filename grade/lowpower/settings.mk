# the low-power build: release 1.1's patched sources with the seed SRAMs' clocks
# gated, built again from synthesis in release 1.0's site (doc/plan.rst, Low-power build)
include grade/settings.mk
HANDOFF_RELEASE := 1.4

# the RTL change, applied to the synthesis copy after release 1.1's patch
GRADE_RTL_PATCH := $(GRADE_DIR)/rtl.patch

# the constraints are the compact derivative's, whose files source the release files
FLOW_SDC := grade/compact/flow.sdc
CROSSINGS_SDC_FILE := grade/compact/crossings.sdc
FUNC_SDC := grade/compact/func.sdc
SHIFT_SDC := grade/compact/shift.sdc
GRADE_SDC_FILES :=
GRADE_TREE_EXTRA := constraints/flow.sdc constraints/crossings.sdc \
	grade/compact/flow.sdc grade/compact/crossings.sdc grade/compact/single_issue.sdc
SYNTH_INPUTS += $(GRADE_RTL_PATCH) $(GRADE_TREE_EXTRA)
SYNTH_SETTINGS := SYNTH_SDC_DIRS=constraints

# the SRAM clock gates are placed beside their SRAMs before global placement
GLOBAL_EXTRA_INPUTS := flow/ram_gates.tcl

# hand-off constraints that stand alone, as release 1.3's (doc/design_review.rst, C3)
HANDOFF_SDC_DIR := $(GRADE_DIR)/handoff
HANDOFF_SDC_MARGIN_PS := 5
VIEWS_INPUTS := scripts/reference_pins.tcl scripts/handoff_sdc.py grade/compact/single_issue.sdc \
	constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc \
	$(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc
