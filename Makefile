DIGITS_PER_PASS ?= 6
FLOW_NAME := $(if $(filter 6,$(DIGITS_PER_PASS)),flow,flow-k$(DIGITS_PER_PASS))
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
SYNTH_KEY := $(call key,$(DIGITS_PER_PASS),$(RTL) constraints/flow.sdc constraints/crossings.sdc tools/synth.tcl tools/tools.mk)
FLOOR_KEY := $(call key,$(SYNTH_KEY),flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl tools/write_def.tcl)
GLOBAL_KEY := $(call key,$(FLOOR_KEY),flow/slice.tcl flow/checks.tcl)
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

FLOOR_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_floorplan.def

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
	FLOW_GRID_ONLY=1 FLOW_STAGE_DB=$(RESULTS)/3_3_place_gp.odb FLOW_SDC=constraints/flow.sdc \
		FLOW_REPORT=$(REPORTS)/3_3_checks.txt $(FLOW_CHECKS)
	touch $@

$(PLACE_STAMP): | $(GLOBAL_STAMP)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DEF_INPUT=$(RESULTS)/3_place.odb DEF_OUTPUT=$(RESULTS)/3_place.def $(WRITE_DEF)
	FLOW_STAGE_DB=$(RESULTS)/3_place.odb FLOW_SDC=constraints/flow.sdc \
		FLOW_REPORT=$(REPORTS)/3_place_checks.txt $(FLOW_CHECKS)
	$(call slice_report,$(RESULTS)/3_place.odb,$(REPORTS))
	python3 scripts/slvt_share.py $(RESULTS)/3_place.def
	FLOW_ROUTE=1 FLOW_STAGE_DB=$(RESULTS)/3_place.odb FLOW_SDC=constraints/flow.sdc $(FLOW_REPORT) > $(REPORTS)/3_place_timing.txt 2>&1
	touch $@

check-floorplan: $(PLACE_STAMP)
	$(FLOOR_CHECK) --def $(RESULTS)/3_place.def

early: $(PLACE_STAMP)
	signoff run signoff/ddsu.toml --early $(RESULTS)/3_place.def --out $(FLOW_BUILD)/so_early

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

# the test command: the function checks of both releases run beside the flow through placement
ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory -j 3 function-check function-check-single_issue ci-flow
	$(MAKE) --no-print-directory equiv early


include flow/backend.mk
include tools/equiv.mk
include tools/sim.mk
include eco/single_issue/rules.mk
include flow/handoff.mk
