DIGITS_PER_PASS ?= 6

# a speed grade builds from its own sources and settings in a folder of its own;
# without GRADE every setting below is release 1.0's
GRADE ?=
ifneq ($(GRADE),)
include grade/$(GRADE)/settings.mk
endif
FLOW_NAME ?= $(if $(filter 6,$(DIGITS_PER_PASS)),flow,flow-k$(DIGITS_PER_PASS))
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
FLOW_SDC ?= constraints/flow.sdc
CROSSINGS_SDC_FILE ?= constraints/crossings.sdc
SIGNOFF_CONFIG ?= signoff/ddsu.toml
SIGNOFF_NAME ?= ddsu
# the seed SRAM, the views that the flow's own sessions read, and its bench model
SRAM_MASTER ?= fakeram_256x64
SRAM_VIEWS ?= $(SRAM_MASTER)
SRAM_MODEL ?= tb/models/fakeram_256x64.v
export SRAM_MASTER SRAM_VIEWS SRAM_MODEL
FLOW_BUILD := $(CURDIR)/build/$(FLOW_NAME)
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS := $(FLOW_BUILD)/results/asap7/ddsu/base
REPORTS := $(FLOW_BUILD)/reports/asap7/ddsu/base
STAMPS := $(FLOW_BUILD)/stamps
COLUMNS := $(shell echo $$(( $(DIGITS_PER_PASS) * ((20 + $(DIGITS_PER_PASS) - 1) / $(DIGITS_PER_PASS)) )))

include tools/tools.mk
include tools/copy.mk

# each stage is keyed on the content of its inputs and of the stage before, never on dates
RTL := $(sort $(wildcard rtl/*.v))
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)
SYNTH_INPUTS ?= $(RTL) $(FLOW_SDC) $(CROSSINGS_SDC_FILE) tools/synth.tcl tools/tools.mk
SYNTH_KEY := $(call key,$(DIGITS_PER_PASS) $(SYNTH_SETTINGS),$(SYNTH_INPUTS))
FLOOR_KEY := $(call key,$(SYNTH_KEY),$(FLOW_CONFIG_FILES) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl tools/write_def.tcl)
# GLOBAL_EXTRA_INPUTS: hooks of a configuration's own that run before global placement
GLOBAL_EXTRA_INPUTS ?=
GLOBAL_KEY := $(call key,$(FLOOR_KEY),flow/slice.tcl flow/layers.tcl flow/placement.tcl flow/checks.tcl $(GLOBAL_EXTRA_INPUTS))
PLACE_KEY := $(call key,$(GLOBAL_KEY),flow/report.tcl tools/run_on_db.tcl)

SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_KEY)
FLOOR_STAMP := $(STAMPS)/floorplan-$(FLOOR_KEY)
GLOBAL_STAMP := $(STAMPS)/global-$(GLOBAL_KEY)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_KEY)

# the slice report of database $(1) into folder $(2), against the sites written at placement
define slice_report
SLICE_REPORT=1 RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(2) FLOW_STAGE_DB=$(1) FLOW_SCRIPT=flow/slice.tcl $(ON_DB)
python3 scripts/slice_check.py --columns $(COLUMNS) $(2)/slice.txt > $(2)/slice_check.txt || { cat $(2)/slice_check.txt; exit 1; }
endef

FLOOR_CHECK = python3 scripts/check_floorplan.py $(addprefix --config ,$(FLOW_CONFIG_FILES)) --floorplan $(RESULTS)/2_floorplan.def

.PHONY: synth floorplan global place ci-flow check-floorplan early clean-flow

synth: $(SYNTH_STAMP)
floorplan: $(FLOOR_STAMP)
global: $(GLOBAL_STAMP)
place: $(PLACE_STAMP)

# a stamp is named by its key, so a stage whose inputs changed is redone with all after it
$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR) $(STAMPS)
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(SYNTH_CMD)
	python3 scripts/slvt_share.py $(SYNTH_NETLIST)
	touch $@

$(FLOOR_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/global-* $(STAMPS)/place-*
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(ORFS) do-yosys do-1_synth do-floorplan
	DEF_INPUT=$(RESULTS)/2_floorplan.odb DEF_OUTPUT=$(RESULTS)/2_floorplan.def $(WRITE_DEF)
	touch $@

$(GLOBAL_STAMP): | $(FLOOR_STAMP)
	rm -f $(STAMPS)/global-* $(STAMPS)/place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DEF_INPUT=$(RESULTS)/3_3_place_gp.odb DEF_OUTPUT=$(RESULTS)/3_3_place_gp.def $(WRITE_DEF)
	FLOW_GRID_ONLY=1 FLOW_STAGE_DB=$(RESULTS)/3_3_place_gp.odb FLOW_SDC=$(FLOW_SDC) \
		FLOW_REPORT=$(REPORTS)/3_3_checks.txt $(FLOW_CHECKS)
	touch $@

$(PLACE_STAMP): | $(GLOBAL_STAMP)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DEF_INPUT=$(RESULTS)/3_place.odb DEF_OUTPUT=$(RESULTS)/3_place.def $(WRITE_DEF)
	FLOW_STAGE_DB=$(RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) \
		FLOW_REPORT=$(REPORTS)/3_place_checks.txt $(FLOW_CHECKS)
	$(call slice_report,$(RESULTS)/3_place.odb,$(REPORTS))
	python3 scripts/slvt_share.py $(RESULTS)/3_place.def
	FLOW_ROUTE=1 FLOW_STAGE_DB=$(RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) $(FLOW_REPORT) > $(REPORTS)/3_place_timing.txt 2>&1
	touch $@

check-floorplan: $(PLACE_STAMP)
	$(FLOOR_CHECK) --def $(RESULTS)/3_place.def

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(FLOW_BUILD)/so_early

# worst setup slack by path class on the placed design, at SS on estimated wires
PATH_CLASS_LIMIT ?= 100
.PHONY: path-classes
path-classes: $(PLACE_STAMP)
	FLOW_STAGE_DB=$(RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) PATH_CLASS_LIMIT=$(PATH_CLASS_LIMIT) \
		REPORT=$(REPORTS)/3_place_classes.txt $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/path_classes.tcl
	cat $(REPORTS)/3_place_classes.txt

# CI: the flow's own checks run after global placement; the floorplan check waits for detailed
# placement, because global placement leaves some cells in the SRAMs' halos
ci-flow: check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)

# model self-tests: reference answers, the numerics bound over every table interval, the schedule
.PHONY: model-check function-check ci
model-check:
	python3 model/test_model.py
	python3 model/datapath.py bound
	python3 model/schedule.py
	python3 eco/single_issue/schedule.py --expect 34

# the sign-off command's checks that need only the sources
function-check:
	signoff run signoff/ddsu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function

# the same checks on release 1.1's patched copy
.PHONY: function-check-single_issue
function-check-single_issue: eco-tree
	signoff run signoff/ddsu_single_issue.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function-single_issue

# the test command: the model and unit tests and release 1.6's vector sets, the
# synthesis copies one at a time (the jobs below share them), then the function
# checks of the releases, the grade and the derivatives beside their flows through
# placement, then the equivalence of the placed netlists of release 1.0 and the
# derivatives, and the early runs. The ECOs of releases 1.6 and 1.7 need release
# 1.5's routed database, so CI runs only their function checks.
ci:
	$(MAKE) --no-print-directory model-check rounding-model-check unit-tests
	$(MAKE) --no-print-directory eco-tree grade-1ghz-grade-tree grade-compact-grade-tree grade-lowpower-grade-tree \
		grade-widemem-grade-tree rounding-tree ordering-tree
	$(MAKE) --no-print-directory -j 12 function-check function-check-single_issue function-check-1ghz function-check-compact \
		function-check-lowpower function-check-widemem function-check-rounding function-check-ordering ci-flow \
		grade-1ghz-ci-flow grade-compact-ci-flow grade-lowpower-ci-flow grade-widemem-ci-flow
	$(MAKE) --no-print-directory -j 4 equiv grade-compact-equiv grade-lowpower-equiv grade-widemem-equiv early grade-1ghz-early \
		grade-compact-early grade-lowpower-early grade-widemem-early


include flow/backend.mk
include tools/equiv.mk
include tools/sim.mk
include eco/single_issue/rules.mk
include eco/rounding/rules.mk
include eco/ordering/rules.mk
include grade/rules.mk
include flow/handoff.mk

# every configuration, one whole sign-off run at a time, releases 1.6 and 1.7
# last on release 1.5's routed database. Each release must also rebuild its
# hand-off set exactly as runs 15, 20, 25, 28, 33, 36 and 39 released them;
# each GDS carries the date of its merge, so its routed DEF is compared
# instead. Any failure fails the target.
RELEASE_1_0_DEF_SHA256 := 16b2c1d1e777cedc16df0837662ca141961a77b3b035cca0aba690ffca61a26a
RELEASE_1_1_DEF_SHA256 := 58328996d175eb8cd874f6b5ce69dd6351137be327a0a770f9b025ee4498be77
# recorded by a rebuild of release 1.2's commit, whose GDS equals run 20's with
# the header dates zeroed (runs/r21-release-1.2-def.rst)
RELEASE_1_2_DEF_SHA256 := da1f9a93a14009a06b0c393c4e05c6d7812b7207d0d06aa8248114f24a41d85e
# recorded by run 24, whose routed DEF run 25 rebuilt with the same sum
RELEASE_1_3_DEF_SHA256 := 20e7cc9136cb7d247fb2199704c0ef11aadd3fca65cde31534ac85d13e05ec19
# recorded by a rebuild of release 1.4's commit, whose GDS equals run 28's with
# the header dates zeroed (runs/r29-release-1.4-def.rst)
RELEASE_1_4_DEF_SHA256 := 40d7e7f9a0480e4efebd033f30807c5e99b2a828acc03d03ec86691a37044345
# recorded by run 33, the release run of release 1.5 (runs/r33-release.rst)
RELEASE_1_5_DEF_SHA256 := 0aa84fe39f28ce71a82f1c683e30616e137fbd37eadb636ec01ee6cfe1482705
# recorded by run 36, the release run of release 1.6 (runs/r36-release.rst)
RELEASE_1_6_DEF_SHA256 := 927ba4ad903b63f762559b7608abb1e937fdb1dc91f2c9da5f5cf8395770fafc
# recorded by runs 37 and 38, whose routed DEFs of release 1.7 are equal, and
# released by run 39 (runs/r38-release.rst)
RELEASE_1_7_DEF_SHA256 := c52f186fb5e824c39a27721a7c3249a45d6a7e225076bdf91f0cd94cfb539cb1
SIGNOFF_FAILURES := $(CURDIR)/build/signoff_failed.txt
TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# one release: its sign-off, then its rebuilt hand-off set against the manifest of
# its release run, the GDS through the routed DEF's released sum
# $(call release_signoff,RELEASE,SIGNOFF_TARGET,HANDOFF_TARGET,ROUTED_DEF,DEF_SHA256,RUN)
define release_signoff
$(TOP_MAKE) $(2) || echo "release $(1)" >> $(SIGNOFF_FAILURES)
$(TOP_MAKE) $(3) && python3 scripts/release_sums.py runs/r$(6)-manifest-$(1).txt build/$(3) --through ddsu.gds=$(4):$(5) || echo "release $(1): hand-off set differs from run $(6)" >> $(SIGNOFF_FAILURES)
endef

.PHONY: signoff
signoff:
	rm -f $(SIGNOFF_FAILURES)
	$(call release_signoff,1.0,signoff-base,handoff-1.0,$(ECO_RESULTS)/6_final.def,$(RELEASE_1_0_DEF_SHA256),15)
	$(call release_signoff,1.1,signoff-$(SI_NAME),handoff,$(SI_RESULTS)/6_final.def,$(RELEASE_1_1_DEF_SHA256),15)
	$(call release_signoff,1.2,signoff-1ghz,handoff-1.2,build/grade-1ghz/results/asap7/ddsu/eco/6_final.def,$(RELEASE_1_2_DEF_SHA256),20)
	$(call release_signoff,1.3,signoff-compact,handoff-1.3,build/grade-compact/results/asap7/ddsu/eco/6_final.def,$(RELEASE_1_3_DEF_SHA256),25)
	$(call release_signoff,1.4,signoff-lowpower,handoff-1.4,build/grade-lowpower/results/asap7/ddsu/eco/6_final.def,$(RELEASE_1_4_DEF_SHA256),28)
	$(call release_signoff,1.5,signoff-widemem,handoff-1.5,build/grade-widemem/results/asap7/ddsu/eco/6_final.def,$(RELEASE_1_5_DEF_SHA256),33)
	$(call release_signoff,1.6,signoff-rounding,handoff-1.6,build/grade-widemem/results/asap7/ddsu/rounding/6_final.def,$(RELEASE_1_6_DEF_SHA256),36)
	$(call release_signoff,1.7,signoff-ordering,handoff-1.7,build/grade-widemem/results/asap7/ddsu/ordering/6_final.def,$(RELEASE_1_7_DEF_SHA256),39)
	if [ -f $(SIGNOFF_FAILURES) ]; then echo "sign-off failed:"; cat $(SIGNOFF_FAILURES); exit 1; fi

