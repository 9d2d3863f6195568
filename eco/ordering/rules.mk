# release 1.7: the select stage's age rule mended, a metal-only change on release
# 1.6's routed database; its stages run in release 1.5's flow (GRADE=widemem)

OR_NAME := ordering
OR_SOURCE := eco/$(OR_NAME)
OR_BUILD := build/eco/$(OR_NAME)
OR_TREE := $(CURDIR)/$(OR_BUILD)/tree
OR_CONFIG := signoff/ddsu_$(OR_NAME).toml
OR_SIGNOFF_NAME := ddsu_$(OR_NAME)
ORDERING_SIGNOFF_ARGS ?=

# the patched copies: release 1.6's RTL with the age patch, and release 1.1's
# bench with the ordering test
OR_TREE_KEY := $(call key,$(OR_NAME) $(RD_TREE_KEY),$(OR_SOURCE)/rtl.patch)
OR_TREE_STAMP := $(OR_BUILD)/stamps/tree-$(OR_TREE_KEY)
OR_BENCH_KEY := $(call key,$(OR_NAME),$(sort $(wildcard tb/*.sv tb/*.svh)) eco/single_issue/bench.patch $(OR_SOURCE)/bench.patch)
OR_BENCH_STAMP := $(OR_BUILD)/stamps/bench-$(OR_BENCH_KEY)

ifeq ($(GRADE),)

.PHONY: ordering-tree eco-ordering signoff-ordering handoff-1.7 function-check-ordering

ordering-tree: $(OR_TREE_STAMP) $(OR_BENCH_STAMP)

$(OR_TREE_STAMP): | rounding-tree
	rm -rf $(OR_TREE) $(OR_BUILD)/stamps/tree-*
	mkdir -p $(OR_BUILD)/stamps
	cp -r $(RD_TREE) $(OR_TREE)
	cd $(OR_TREE) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(OR_SOURCE)/rtl.patch
	touch $@

$(OR_BENCH_STAMP): | eco-tree
	rm -rf $(OR_BUILD)/tb $(OR_BUILD)/stamps/bench-*
	mkdir -p $(OR_BUILD)/stamps
	cp -r $(SI_BUILD)/tb $(OR_BUILD)/tb
	cd $(OR_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(OR_SOURCE)/bench.patch
	touch $@

ordering-%: ordering-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem ordering-$*-stage

eco-ordering: ordering-eco

signoff-ordering: ordering-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem ordering-signoff-stage SIGNOFF_ARGS="$(ORDERING_SIGNOFF_ARGS)"

handoff-1.7: ordering-tree
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem ordering-handoff-stage

# the checks that need only the sources, on release 1.7's configuration and copy
function-check-ordering: ordering-tree
	signoff run $(OR_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function-$(OR_NAME)

endif

ifeq ($(GRADE),widemem)

OR_RESULTS := $(FLOW_BUILD)/results/asap7/ddsu/$(OR_NAME)
OR_REPORTS := $(FLOW_BUILD)/reports/asap7/ddsu/$(OR_NAME)
OR_SYNTH_DIR := $(CURDIR)/$(OR_BUILD)/synth
OR_VIEWS_DIR := $(CURDIR)/$(OR_BUILD)/views
OR_CHECKS := $(OR_BUILD)/checks
OR_STAMPS := $(OR_BUILD)/stamps
OR_HANDOFF_SDC_DIR := $(OR_SOURCE)/handoff

# the ECO on release 1.6's routed database, in a flow variant of its own; the
# flow's final report and GDS merge then run there
OR_ECO_KEY := $(call key,$(RD_ECO_KEY) $(OR_NAME),$(OR_SOURCE)/eco.tcl)
OR_ECO_STAMP := $(OR_STAMPS)/eco-$(OR_ECO_KEY)

.PHONY: ordering-eco-stage
ordering-eco-stage: $(OR_ECO_STAMP)

$(OR_ECO_STAMP): | $(RD_ECO_STAMP)
	rm -f $(OR_STAMPS)/eco-* $(OR_STAMPS)/views-*
	rm -rf $(OR_RESULTS) $(OR_REPORTS) $(FLOW_BUILD)/logs/asap7/ddsu/$(OR_NAME) $(FLOW_BUILD)/objects/asap7/ddsu/$(OR_NAME)
	mkdir -p $(OR_STAMPS)
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(OR_NAME) run RUN_SCRIPT=$(CURDIR)/$(OR_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(OR_NAME) \
		ECO_INPUT=$(RD_RESULTS)/6_final.odb ECO_INPUT_SDC=$(RD_RESULTS)/6_final.sdc
	cp $(OR_RESULTS)/6_1_fill.sdc $(OR_RESULTS)/6_final.sdc
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(OR_NAME) do-6_report
	$(ORFS) FLOW_VARIANT=$(OR_NAME) do-gds
	touch $@

# the patched RTL synthesized, for sign-off's netlist entry and the equivalence hints
OR_SYNTH_KEY := $(call key,$(OR_TREE_KEY) $(DIGITS_PER_PASS) $(SYNTH_SETTINGS),tools/synth.tcl tools/tools.mk tools/copy.mk)
OR_SYNTH_STAMP := $(OR_STAMPS)/synth-$(OR_SYNTH_KEY)

.PHONY: ordering-synth-stage
ordering-synth-stage: $(OR_SYNTH_STAMP)

$(OR_SYNTH_STAMP):
	rm -rf $(OR_SYNTH_DIR) $(OR_STAMPS)/synth-*
	mkdir -p $(OR_SYNTH_DIR)
	$(call COPY_SYNTH_CMD,$(OR_TREE),$(OR_SYNTH_DIR),$(SYNTH_SETTINGS))
	touch $@

# release 1.6's shipped constraints written again from the ECO's routed tree and
# compared with release 1.7's committed copies; then the timing views and the GDS
OR_VIEWS_KEY := $(call key,$(OR_ECO_KEY) $(VIEW_CORNERS),flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_INPUTS) \
	$(OR_HANDOFF_SDC_DIR)/func.sdc $(OR_HANDOFF_SDC_DIR)/shift.sdc)
OR_VIEWS_STAMP := $(OR_STAMPS)/views-$(OR_VIEWS_KEY)

.PHONY: ordering-views-stage ordering-update-handoff-sdc-stage
ordering-views-stage: $(OR_VIEWS_STAMP)

# after a change to the ECO: its hand-off constraints as the routed tree gives
# them, to be reviewed and committed
ordering-update-handoff-sdc-stage: | $(OR_ECO_STAMP)
	mkdir -p $(OR_VIEWS_DIR) $(OR_HANDOFF_SDC_DIR)
	$(call view_sdc,$(FUNC_SDC),$(OR_HANDOFF_SDC_DIR)/func.sdc,$(OR_NAME),$(OR_RESULTS))
	$(call view_sdc,$(SHIFT_SDC),$(OR_HANDOFF_SDC_DIR)/shift.sdc,$(OR_NAME),$(OR_RESULTS))
	rm -f $(OR_HANDOFF_SDC_DIR)/*.pins

$(OR_VIEWS_STAMP): | $(OR_ECO_STAMP)
	rm -f $(OR_STAMPS)/views-*
	rm -rf $(OR_VIEWS_DIR)
	mkdir -p $(OR_VIEWS_DIR)/model
	$(call view_sdc,$(FUNC_SDC),$(OR_VIEWS_DIR)/func.sdc,$(OR_NAME),$(OR_RESULTS))
	$(call view_sdc,$(SHIFT_SDC),$(OR_VIEWS_DIR)/shift.sdc,$(OR_NAME),$(OR_RESULTS))
	for mode in func shift; do \
		cmp $(OR_VIEWS_DIR)/$$mode.sdc $(OR_HANDOFF_SDC_DIR)/$$mode.sdc || { echo "$(OR_HANDOFF_SDC_DIR)/$$mode.sdc differs from the ECO's routed tree's; see make ordering-update-handoff-sdc"; exit 1; }; \
	done
	$(call timing_views,$(OR_NAME),$(OR_RESULTS),$(OR_HANDOFF_SDC_DIR)/func.sdc,$(OR_VIEWS_DIR))
	cp $(OR_RESULTS)/6_final.gds $(OR_VIEWS_DIR)/ddsu.gds
	touch $@

# the changed paths on the routed ECO beside release 1.6's, one corner a session,
# on the flow's extracted parasitics
.PHONY: ordering-paths-stage
ordering-paths-stage: | $(OR_ECO_STAMP)
	mkdir -p $(OR_REPORTS)
	for corner in SS FF; do \
		$(call sta_run,$(OR_HANDOFF_SDC_DIR)/func.sdc,$(OR_NAME),$(OR_RESULTS)) RUN_SCRIPT=$(CURDIR)/$(OR_SOURCE)/paths.tcl RUN_LOG_NAME_STEM=paths_$$corner \
			TIMING_CORNER=$$corner SPEF=$(OR_RESULTS)/6_final.spef REPORT=$(OR_REPORTS)/paths_$$corner.txt || exit 1; \
		$(call sta_run,$(RD_HANDOFF_SDC_DIR)/func.sdc,$(RD_NAME),$(RD_RESULTS)) RUN_SCRIPT=$(CURDIR)/$(OR_SOURCE)/paths.tcl RUN_LOG_NAME_STEM=paths_released_$$corner RELEASED=1 \
			TIMING_CORNER=$$corner SPEF=$(RD_RESULTS)/6_final.spef REPORT=$(OR_REPORTS)/paths_released_$$corner.txt || exit 1; \
	done
	cat $(OR_REPORTS)/paths_released_SS.txt $(OR_REPORTS)/paths_SS.txt $(OR_REPORTS)/paths_released_FF.txt $(OR_REPORTS)/paths_FF.txt

# sign-off of release 1.7: the command on its configuration, then the project's
# own checks on the ECO's layout
OR_OWN_CHECKS := clock-report slvt-share outline slice scan-sim fourstate-sim
OR_FAILED := $(CURDIR)/$(OR_BUILD)/signoff_failed.txt

.PHONY: ordering-signoff-stage $(addprefix ordering-check-,$(OR_OWN_CHECKS))

ordering-signoff-stage: $(OR_VIEWS_STAMP) $(OR_SYNTH_STAMP)
	rm -f $(OR_FAILED)
	signoff run $(OR_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run of $(OR_CONFIG)" >> $(OR_FAILED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix ordering-check-,$(OR_OWN_CHECKS)) || echo "own checks of release 1.7" >> $(OR_FAILED)
	if [ -f $(OR_FAILED) ]; then cat $(OR_FAILED); exit 1; fi

OR_SIGNOFF_PARASITICS := build/signoff/$(OR_SIGNOFF_NAME)/parasitics

ordering-check-clock-report: | $(OR_ECO_STAMP)
	mkdir -p $(OR_REPORTS)
	$(call sta_run,$(OR_HANDOFF_SDC_DIR)/func.sdc,$(OR_NAME),$(OR_RESULTS)) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
		SPEF_SS=$(CURDIR)/$(OR_SIGNOFF_PARASITICS)/SS.spef SPEF_FF=$(CURDIR)/$(OR_SIGNOFF_PARASITICS)/FF.spef

ordering-check-slvt-share: | $(OR_ECO_STAMP)
	python3 scripts/slvt_share.py $(OR_RESULTS)/6_final.def

# the ECO keeps release 1.5's floorplan, which the frozen check compares
ordering-check-outline: | $(OR_ECO_STAMP)
	python3 scripts/outline_check.py $(RESULTS)/2_floorplan.def $(PLATFORM_LEFS) $(OUTLINE_ARGS)

ordering-check-slice: | $(OR_ECO_STAMP)
	mkdir -p $(OR_REPORTS)
	$(call slice_report,$(OR_RESULTS)/6_final.odb,$(OR_REPORTS))
	cat $(OR_REPORTS)/slice_check.txt

ordering-check-scan-sim: | $(OR_ECO_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk scan-sim SCAN_NETLIST=$(OR_RESULTS)/6_final.v CHECKS_DIR=$(OR_CHECKS)

ordering-check-fourstate-sim: | $(OR_ECO_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk fourstate-sim FOURSTATE_NETLIST=$(OR_RESULTS)/6_final.v CHECKS_DIR=$(OR_CHECKS)

# the ECO's netlist against the patched RTL with scan off; EQUIV_FAULT_INSTANCE names
# one ECO gate to change in the netlist's copy, and the check must then fail
.PHONY: ordering-equiv-stage
ordering-equiv-stage: | $(OR_ECO_STAMP) $(OR_SYNTH_STAMP)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_FAULT_INSTANCE=$(EQUIV_FAULT_INSTANCE) \
		EQUIV_SYNTH_NETLIST=$(OR_SYNTH_DIR)/ddsu.v EQUIV_SOURCE_DIR=$(OR_TREE) SYNTH_SDC=$(FLOW_SDC) $(SYNTH_SETTINGS) \
		tools/equiv/run.sh $(OR_RESULTS)/6_final.odb build/equiv/$(OR_NAME)$(if $(EQUIV_FAULT_INSTANCE),-fault) $(DIGITS_PER_PASS)

# the ECO's cells and new nets on the layout, for the run record
.PHONY: ordering-picture-stage
ordering-picture-stage: | $(OR_ECO_STAMP)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py -rd def=$(OR_RESULTS)/6_final.def \
		-rd report=$(OR_REPORTS)/6_eco_$(OR_NAME).txt -rd prefix=ordering_ -rd release=1.6 -rd png=runs/layout-ordering.png

# the hand-off set of release 1.7, from the ECO's views and routed database
.PHONY: ordering-handoff-stage
ordering-handoff-stage: ordering-check-slice | $(OR_VIEWS_STAMP)
	$(call handoff_set,$(CURDIR)/build/handoff-1.7,$(OR_VIEWS_DIR),$(OR_REPORTS),$(OR_CONFIG),build/signoff/$(OR_SIGNOFF_NAME)/report.json,1.7)

endif
