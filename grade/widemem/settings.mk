# the wide-memory derivative: the low-power build's sources with the seed table in
# two 256x128 SRAMs, placed and routed again in release 1.0's site
# (doc/plan.rst, Wide-memory derivative)
include grade/settings.mk
HANDOFF_RELEASE := 1.5

# the memory change, applied to the synthesis copy after the low-power build's patch
GRADE_RTL_PATCH := grade/lowpower/rtl.patch $(GRADE_DIR)/rtl.patch

# the seed SRAM, the release view that the release constraints' derate names, and
# the bench's model of the new SRAM
SRAM_MASTER := fakeram_256x128
SRAM_VIEWS := fakeram_256x128 fakeram_256x64
SRAM_MODEL := grade/widemem/fakeram_256x128.v

# the compact derivative's constraints, and the new SRAM's derate
FLOW_SDC := $(GRADE_DIR)/flow.sdc
CROSSINGS_SDC_FILE := grade/compact/crossings.sdc
FUNC_SDC := $(GRADE_DIR)/func.sdc
SHIFT_SDC := $(GRADE_DIR)/shift.sdc
GRADE_SDC_FILES :=
GRADE_TREE_EXTRA := constraints/flow.sdc constraints/crossings.sdc grade/compact/flow.sdc \
	grade/compact/crossings.sdc grade/compact/single_issue.sdc $(GRADE_DIR)/flow.sdc $(GRADE_DIR)/sram.sdc
SYNTH_INPUTS += $(GRADE_RTL_PATCH) $(GRADE_TREE_EXTRA)
SYNTH_SETTINGS := SYNTH_SDC_DIRS='constraints grade/compact'

# the SRAM clock gates are placed by their SRAMs' clock pins before global placement
GLOBAL_EXTRA_INPUTS := flow/ram_gates.tcl $(GRADE_DIR)/slice.tcl

# the slice placement of the narrow field ships with the hand-off set
HANDOFF_SLICE_PLACEMENT := $(GRADE_DIR)/slice.tcl

# hand-off constraints that stand alone, as release 1.4's, without the release
# constraints' derate of the 256x64 view, which no instance uses here
HANDOFF_SDC_DIR := $(GRADE_DIR)/handoff
HANDOFF_SDC_MARGIN_PS := 5
HANDOFF_SDC_ARGS := --drop-view fakeram_256x64
VIEWS_INPUTS := scripts/reference_pins.tcl scripts/handoff_sdc.py grade/compact/single_issue.sdc \
	$(GRADE_DIR)/sram.sdc constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc \
	$(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc
