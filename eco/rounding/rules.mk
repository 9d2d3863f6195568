# release 1.6: the three further rounding modes, a metal-only change on release 1.5's
# routed database; its stages run in release 1.5's flow (GRADE=widemem)

RD_NAME := rounding
RD_SOURCE := eco/$(RD_NAME)
RD_BUILD := build/eco/$(RD_NAME)
RD_TREE := $(CURDIR)/$(RD_BUILD)/tree
RD_CONFIG := signoff/ddsu_$(RD_NAME).toml
RD_SIGNOFF_NAME := ddsu_$(RD_NAME)
ROUNDING_SIGNOFF_ARGS ?=

# the patched copy: release 1.5's synthesis copy with the rounding patch on top
RD_TREE_KEY := $(call key,$(RD_NAME),$(RTL) eco/single_issue/rtl.patch grade/lowpower/rtl.patch grade/widemem/rtl.patch \
	constraints/flow.sdc constraints/crossings.sdc grade/compact/flow.sdc grade/compact/crossings.sdc \
	grade/compact/single_issue.sdc grade/widemem/flow.sdc grade/widemem/sram.sdc $(RD_SOURCE)/rtl.patch)
RD_TREE_STAMP := $(RD_BUILD)/stamps/tree-$(RD_TREE_KEY)

ifeq ($(GRADE),)

.PHONY: rounding-tree eco-rounding signoff-rounding handoff-1.6 function-check-rounding rounding-model-check

rounding-tree: $(RD_TREE_STAMP)

$(RD_TREE_STAMP): | eco-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem grade-tree
	rm -rf $(RD_TREE) $(RD_BUILD)/stamps/tree-*
	mkdir -p $(RD_BUILD)/stamps
	cp -r build/grade-widemem/tree $(RD_TREE)
	cd $(RD_TREE) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(RD_SOURCE)/rtl.patch
	touch $@

rounding-%: rounding-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem rounding-$*-stage

eco-rounding: rounding-eco

signoff-rounding: rounding-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem rounding-signoff-stage SIGNOFF_ARGS="$(ROUNDING_SIGNOFF_ARGS)"

handoff-1.6: rounding-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem rounding-handoff-stage

# release 1.6's vector sets against their committed generator (the model's
# eight modes are tested by make model-check)
rounding-model-check:
	python3 $(RD_SOURCE)/vectors.py --check

# the checks that need only the sources, on release 1.6's configuration and copy
function-check-rounding: rounding-tree
	signoff run $(RD_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function-$(RD_NAME)

endif

ifeq ($(GRADE),widemem)

RD_RESULTS := $(FLOW_BUILD)/results/asap7/ddsu/$(RD_NAME)
RD_REPORTS := $(FLOW_BUILD)/reports/asap7/ddsu/$(RD_NAME)
RD_SYNTH_DIR := $(CURDIR)/$(RD_BUILD)/synth
RD_VIEWS_DIR := $(CURDIR)/$(RD_BUILD)/views
RD_CHECKS := $(RD_BUILD)/checks
RD_STAMPS := $(RD_BUILD)/stamps
RD_HANDOFF_SDC_DIR := $(RD_SOURCE)/handoff

# the ECO on release 1.5's routed database, in a flow variant of its own; the
# flow's final report and GDS merge then run there
RD_ECO_KEY := $(call key,$(ECO_KEY) $(RD_NAME),$(RD_SOURCE)/eco.tcl flow/strap_respin.tcl)
RD_ECO_STAMP := $(RD_STAMPS)/eco-$(RD_ECO_KEY)

.PHONY: rounding-eco-stage
rounding-eco-stage: $(RD_ECO_STAMP)

$(RD_ECO_STAMP): | $(ECO_STAMP)
	rm -f $(RD_STAMPS)/eco-* $(RD_STAMPS)/views-*
	rm -rf $(RD_RESULTS) $(RD_REPORTS) $(FLOW_BUILD)/logs/asap7/ddsu/$(RD_NAME) $(FLOW_BUILD)/objects/asap7/ddsu/$(RD_NAME)
	mkdir -p $(RD_STAMPS)
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(RD_NAME) run RUN_SCRIPT=$(CURDIR)/$(RD_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(RD_NAME) \
		ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_INPUT_SDC=$(ECO_RESULTS)/6_final.sdc STRAP_RESPIN=$(CURDIR)/flow/strap_respin.tcl
	cp $(RD_RESULTS)/6_1_fill.sdc $(RD_RESULTS)/6_final.sdc
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(RD_NAME) do-6_report
	$(ORFS) FLOW_VARIANT=$(RD_NAME) do-gds
	touch $@

# the patched RTL synthesized, for sign-off's netlist entry and the equivalence hints
RD_SYNTH_KEY := $(call key,$(RD_TREE_KEY) $(DIGITS_PER_PASS) $(SYNTH_SETTINGS),tools/synth.tcl tools/tools.mk tools/copy.mk)
RD_SYNTH_STAMP := $(RD_STAMPS)/synth-$(RD_SYNTH_KEY)

.PHONY: rounding-synth-stage
rounding-synth-stage: $(RD_SYNTH_STAMP)

$(RD_SYNTH_STAMP):
	rm -rf $(RD_SYNTH_DIR) $(RD_STAMPS)/synth-*
	mkdir -p $(RD_SYNTH_DIR)
	$(call COPY_SYNTH_CMD,$(RD_TREE),$(RD_SYNTH_DIR),$(SYNTH_SETTINGS))
	touch $@

# release 1.5's shipped constraints written again from the ECO's routed tree and
# compared with release 1.6's committed copies; then the timing views and the GDS
# Release 1.5's shift constraints took one of two core clock pins whose
# arrivals differ by 0.03 ps at FF, and the ECO's extraction takes the other.
RD_VIEWS_KEY := $(call key,$(RD_ECO_KEY) $(VIEW_CORNERS),flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_INPUTS) \
	$(RD_HANDOFF_SDC_DIR)/func.sdc $(RD_HANDOFF_SDC_DIR)/shift.sdc)
RD_VIEWS_STAMP := $(RD_STAMPS)/views-$(RD_VIEWS_KEY)

.PHONY: rounding-views-stage rounding-update-handoff-sdc-stage
rounding-views-stage: $(RD_VIEWS_STAMP)

# after a change to the ECO: its hand-off constraints as the routed tree gives
# them, to be reviewed and committed
rounding-update-handoff-sdc-stage: | $(RD_ECO_STAMP)
	mkdir -p $(RD_VIEWS_DIR) $(RD_HANDOFF_SDC_DIR)
	$(call view_sdc,$(FUNC_SDC),$(RD_HANDOFF_SDC_DIR)/func.sdc,$(RD_NAME),$(RD_RESULTS))
	$(call view_sdc,$(SHIFT_SDC),$(RD_HANDOFF_SDC_DIR)/shift.sdc,$(RD_NAME),$(RD_RESULTS))
	rm -f $(RD_HANDOFF_SDC_DIR)/*.pins

$(RD_VIEWS_STAMP): | $(RD_ECO_STAMP)
	rm -f $(RD_STAMPS)/views-*
	rm -rf $(RD_VIEWS_DIR)
	mkdir -p $(RD_VIEWS_DIR)/model
	$(call view_sdc,$(FUNC_SDC),$(RD_VIEWS_DIR)/func.sdc,$(RD_NAME),$(RD_RESULTS))
	$(call view_sdc,$(SHIFT_SDC),$(RD_VIEWS_DIR)/shift.sdc,$(RD_NAME),$(RD_RESULTS))
	for mode in func shift; do \
		cmp $(RD_VIEWS_DIR)/$$mode.sdc $(RD_HANDOFF_SDC_DIR)/$$mode.sdc || { echo "$(RD_HANDOFF_SDC_DIR)/$$mode.sdc differs from the ECO's routed tree's; see make rounding-update-handoff-sdc"; exit 1; }; \
	done
	$(call timing_views,$(RD_NAME),$(RD_RESULTS),$(RD_HANDOFF_SDC_DIR)/func.sdc,$(RD_VIEWS_DIR))
	cp $(RD_RESULTS)/6_final.gds $(RD_VIEWS_DIR)/ddsu.gds
	touch $@

# the changed paths on the routed ECO beside release 1.5's, one corner a session,
# on the flow's extracted parasitics
.PHONY: rounding-paths-stage
rounding-paths-stage: | $(RD_ECO_STAMP)
	mkdir -p $(RD_REPORTS)
	for corner in SS FF; do \
		$(call sta_run,$(RD_HANDOFF_SDC_DIR)/func.sdc,$(RD_NAME),$(RD_RESULTS)) RUN_SCRIPT=$(CURDIR)/$(RD_SOURCE)/paths.tcl RUN_LOG_NAME_STEM=paths_$$corner \
			TIMING_CORNER=$$corner SPEF=$(RD_RESULTS)/6_final.spef REPORT=$(RD_REPORTS)/paths_$$corner.txt || exit 1; \
		$(call sta_run,$(HANDOFF_SDC_DIR)/func.sdc,$(RD_NAME),$(ECO_RESULTS)) RUN_SCRIPT=$(CURDIR)/$(RD_SOURCE)/paths.tcl RUN_LOG_NAME_STEM=paths_released_$$corner \
			TIMING_CORNER=$$corner SPEF=$(ECO_RESULTS)/6_final.spef REPORT=$(RD_REPORTS)/paths_released_$$corner.txt || exit 1; \
	done
	cat $(RD_REPORTS)/paths_released_SS.txt $(RD_REPORTS)/paths_SS.txt $(RD_REPORTS)/paths_released_FF.txt $(RD_REPORTS)/paths_FF.txt

# sign-off of release 1.6: the command on its configuration, then the project's
# own checks on the ECO's layout
RD_OWN_CHECKS := clock-report slvt-share outline slice scan-sim fourstate-sim
RD_FAILED := $(CURDIR)/$(RD_BUILD)/signoff_failed.txt

.PHONY: rounding-signoff-stage $(addprefix rounding-check-,$(RD_OWN_CHECKS))

rounding-signoff-stage: $(RD_VIEWS_STAMP) $(RD_SYNTH_STAMP)
	rm -f $(RD_FAILED)
	signoff run $(RD_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run of $(RD_CONFIG)" >> $(RD_FAILED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix rounding-check-,$(RD_OWN_CHECKS)) || echo "own checks of release 1.6" >> $(RD_FAILED)
	if [ -f $(RD_FAILED) ]; then cat $(RD_FAILED); exit 1; fi

RD_SIGNOFF_PARASITICS := build/signoff/$(RD_SIGNOFF_NAME)/parasitics

rounding-check-clock-report: | $(RD_ECO_STAMP)
	mkdir -p $(RD_REPORTS)
	$(call sta_run,$(RD_HANDOFF_SDC_DIR)/func.sdc,$(RD_NAME),$(RD_RESULTS)) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
		SPEF_SS=$(CURDIR)/$(RD_SIGNOFF_PARASITICS)/SS.spef SPEF_FF=$(CURDIR)/$(RD_SIGNOFF_PARASITICS)/FF.spef

rounding-check-slvt-share: | $(RD_ECO_STAMP)
	python3 scripts/slvt_share.py $(RD_RESULTS)/6_final.def

# the ECO keeps release 1.5's floorplan, which the frozen check compares
rounding-check-outline: | $(RD_ECO_STAMP)
	python3 scripts/outline_check.py $(RESULTS)/2_floorplan.def $(PLATFORM_LEFS) $(OUTLINE_ARGS)

rounding-check-slice: | $(RD_ECO_STAMP)
	mkdir -p $(RD_REPORTS)
	$(call slice_report,$(RD_RESULTS)/6_final.odb,$(RD_REPORTS))
	cat $(RD_REPORTS)/slice_check.txt

rounding-check-scan-sim: | $(RD_ECO_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk scan-sim SCAN_NETLIST=$(RD_RESULTS)/6_final.v CHECKS_DIR=$(RD_CHECKS)

rounding-check-fourstate-sim: | $(RD_ECO_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk fourstate-sim FOURSTATE_NETLIST=$(RD_RESULTS)/6_final.v CHECKS_DIR=$(RD_CHECKS)

# the ECO's netlist against the patched RTL with scan off; EQUIV_FAULT_INSTANCE names
# one ECO gate to change in the netlist's copy, and the check must then fail
.PHONY: rounding-equiv-stage
rounding-equiv-stage: | $(RD_ECO_STAMP) $(RD_SYNTH_STAMP)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_FAULT_INSTANCE=$(EQUIV_FAULT_INSTANCE) \
		EQUIV_SYNTH_NETLIST=$(RD_SYNTH_DIR)/ddsu.v EQUIV_SOURCE_DIR=$(RD_TREE) SYNTH_SDC=$(FLOW_SDC) $(SYNTH_SETTINGS) \
		tools/equiv/run.sh $(RD_RESULTS)/6_final.odb build/equiv/$(RD_NAME)$(if $(EQUIV_FAULT_INSTANCE),-fault) $(DIGITS_PER_PASS)

# the ECO's cells and new nets on the layout, for the run record
.PHONY: rounding-picture-stage
rounding-picture-stage: | $(RD_ECO_STAMP)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py -rd def=$(RD_RESULTS)/6_final.def \
		-rd report=$(RD_REPORTS)/6_eco_$(RD_NAME).txt -rd prefix=rounding_ -rd release=1.5 -rd png=runs/layout-rounding.png

# the hand-off set of release 1.6, from the ECO's views and routed database
.PHONY: rounding-handoff-stage
rounding-handoff-stage: rounding-check-slice | $(RD_VIEWS_STAMP)
	$(call handoff_set,$(CURDIR)/build/handoff-1.6,$(RD_VIEWS_DIR),$(RD_REPORTS),$(RD_CONFIG),build/signoff/$(RD_SIGNOFF_NAME)/report.json,1.6)

endif
