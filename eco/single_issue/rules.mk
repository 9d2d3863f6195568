# release 1.1: the single-issue bit, a metal-only change on release 1.0's routed database

SI_NAME := single_issue
SI_SOURCE := eco/$(SI_NAME)
SI_BUILD := build/eco/$(SI_NAME)
SI_SYNTH_DIR := $(CURDIR)/$(SI_BUILD)/synth
SI_RESULTS := $(FLOW_BUILD)/results/asap7/ddsu/$(SI_NAME)
SI_REPORTS := $(FLOW_BUILD)/reports/asap7/ddsu/$(SI_NAME)
SI_CONFIG := signoff/ddsu_$(SI_NAME).toml

# the patched copy: the frozen RTL, bench and constraints with the patches applied
SI_TREE_KEY := $(call key,$(SI_NAME),$(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v)) $(SI_SOURCE)/rtl.patch $(SI_SOURCE)/bench.patch)
SI_TREE_STAMP := $(SI_BUILD)/stamps/tree-$(SI_TREE_KEY)

.PHONY: eco-tree

eco-tree: $(SI_TREE_STAMP)

$(SI_TREE_STAMP):
	rm -rf $(SI_BUILD)/rtl $(SI_BUILD)/tb $(SI_BUILD)/constraints $(SI_BUILD)/stamps/tree-*
	mkdir -p $(SI_BUILD)/stamps
	cp -r rtl tb constraints $(SI_BUILD)/
	cd $(SI_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(SI_SOURCE)/rtl.patch
	cd $(SI_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(SI_SOURCE)/bench.patch
	touch $@

# the ECO on release 1.0's routed database, in a flow variant of its own;
# the flow's final report and GDS merge then run there
SI_ECO_KEY := $(call key,$(ECO_KEY) $(SI_NAME),$(SI_SOURCE)/eco.tcl $(SI_SOURCE)/crossings.sdc)
SI_ECO_STAMP := $(STAMPS)/$(SI_NAME)-$(SI_ECO_KEY)

.PHONY: eco-$(SI_NAME)
eco-$(SI_NAME): $(SI_ECO_STAMP)

$(SI_ECO_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/$(SI_NAME)-*
	rm -rf $(SI_RESULTS) $(SI_REPORTS) $(FLOW_BUILD)/logs/asap7/ddsu/$(SI_NAME) $(FLOW_BUILD)/objects/asap7/ddsu/$(SI_NAME)
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(SI_NAME) run RUN_SCRIPT=$(CURDIR)/$(SI_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(SI_NAME) \
		ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_INPUT_SDC=$(ECO_RESULTS)/6_final.sdc ECO_CROSSINGS=$(CURDIR)/$(SI_SOURCE)/crossings.sdc
	cp $(SI_RESULTS)/6_1_fill.sdc $(SI_RESULTS)/6_final.sdc
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=$(SI_NAME) do-6_report
	$(ORFS) FLOW_VARIANT=$(SI_NAME) do-gds
	touch $@

# the patched RTL synthesized as the equivalence reference of the ECO's netlist
SI_RTL_KEY := $(call key,$(SI_NAME) $(DIGITS_PER_PASS),$(RTL) $(SI_SOURCE)/rtl.patch constraints/flow.sdc constraints/crossings.sdc tools/synth.tcl tools/tools.mk tools/copy.mk)
SI_SYNTH_STAMP := $(SI_BUILD)/stamps/synth-$(SI_RTL_KEY)

.PHONY: eco-synth
eco-synth: $(SI_SYNTH_STAMP)

$(SI_SYNTH_STAMP): | $(SI_TREE_STAMP)
	rm -rf $(SI_SYNTH_DIR) $(SI_BUILD)/stamps/synth-*
	mkdir -p $(SI_SYNTH_DIR)
	$(call COPY_SYNTH_CMD,$(SI_BUILD),$(SI_SYNTH_DIR))
	touch $@

# constraints of release 1.1 as one file each, for the views and the hand-off set
SI_VIEWS_DIR := $(CURDIR)/$(SI_BUILD)/views
SI_VIEWS_KEY := $(call key,$(SI_ECO_KEY) $(VIEW_CORNERS),flow/views.tcl constraints/func.sdc constraints/shift.sdc $(SI_SOURCE)/crossings.sdc)
SI_VIEWS_STAMP := $(STAMPS)/$(SI_NAME)-views-$(SI_VIEWS_KEY)

define si_constraints
{ echo "# written by make from constraints/$(1).sdc and $(SI_SOURCE)/crossings.sdc"; \
  cat constraints/$(1).sdc $(SI_SOURCE)/crossings.sdc; } > $(2)
endef

.PHONY: eco-views
eco-views: $(SI_VIEWS_STAMP)

$(SI_VIEWS_STAMP): | $(SI_ECO_STAMP)
	rm -f $(STAMPS)/$(SI_NAME)-views-*
	rm -rf $(SI_VIEWS_DIR)
	mkdir -p $(SI_VIEWS_DIR)/model
	$(call si_constraints,func,$(SI_VIEWS_DIR)/func.sdc)
	$(call si_constraints,shift,$(SI_VIEWS_DIR)/shift.sdc)
	$(call timing_views,$(SI_NAME),$(SI_RESULTS),$(SI_VIEWS_DIR)/func.sdc,$(SI_VIEWS_DIR))
	cp $(SI_RESULTS)/6_final.gds $(SI_VIEWS_DIR)/ddsu.gds
	touch $@

# sign-off of release 1.1: the command on the ECO's configuration, then the
# project's own checks on the ECO's layout
SI_OWN_CHECKS := clock-report slvt-share outline slice scan-sim fourstate-sim
SI_FAILED := $(CURDIR)/$(SI_BUILD)/signoff_failed.txt
SI_CHECKS := $(SI_BUILD)/checks

.PHONY: signoff-$(SI_NAME) $(addprefix check-$(SI_NAME)-,$(SI_OWN_CHECKS))

signoff-$(SI_NAME): $(SI_VIEWS_STAMP) $(SI_SYNTH_STAMP) $(SI_TREE_STAMP) | $(VIEWS_STAMP)
	rm -f $(SI_FAILED)
	signoff run $(SI_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run of $(SI_CONFIG)" >> $(SI_FAILED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix check-$(SI_NAME)-,$(SI_OWN_CHECKS)) || echo "own checks of release 1.1" >> $(SI_FAILED)
	if [ -f $(SI_FAILED) ]; then cat $(SI_FAILED); exit 1; fi

# the clock report of the core clock, then the new flops' clock arrivals on
# both clocks beside those of the registers they extend, one corner a session
SI_STA_RUN = $(STA_RUN) FLOW_VARIANT=$(SI_NAME) DESIGN=$(SI_RESULTS)/6_final.def SDC=$(CURDIR)/$(SI_SOURCE)/func.sdc \
	SPEF=$(SI_RESULTS)/6_final.spef

check-$(SI_NAME)-clock-report: | $(SI_ECO_STAMP)
	test -f scripts/clock_report.tcl
	mkdir -p $(SI_REPORTS)
	$(SI_STA_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
		> $(SI_REPORTS)/clock_report.txt 2>&1 || { tail -20 $(SI_REPORTS)/clock_report.txt; exit 1; }
	grep -E "^(SS|FF):|^  |clock_report" $(SI_REPORTS)/clock_report.txt
	rm -f $(SI_REPORTS)/new_sinks.txt
	for corner in SS FF; do \
		$(SI_STA_RUN) RUN_SCRIPT=$(CURDIR)/$(SI_SOURCE)/new_sinks.tcl RUN_LOG_NAME_STEM=new_sinks_$$corner TIMING_CORNER=$$corner \
			ECO_REPORT=$(SI_REPORTS)/6_eco_$(SI_NAME).txt > $(SI_REPORTS)/new_sinks_$$corner.log 2>&1 \
			|| { tail -20 $(SI_REPORTS)/new_sinks_$$corner.log; exit 1; }; \
		grep -E "^$$corner " $(SI_REPORTS)/new_sinks_$$corner.log >> $(SI_REPORTS)/new_sinks.txt; \
	done
	test $$(grep -c "clknet" $(SI_REPORTS)/new_sinks.txt) -eq 6 || { echo "new sinks: expected three flops at two corners"; exit 1; }
	cat $(SI_REPORTS)/new_sinks.txt

check-$(SI_NAME)-slvt-share: | $(SI_ECO_STAMP)
	python3 scripts/slvt_share.py $(SI_RESULTS)/6_final.def

# the ECO keeps release 1.0's floorplan, which the frozen check compares
check-$(SI_NAME)-outline: | $(SI_ECO_STAMP)
	python3 scripts/outline_check.py $(RESULTS)/2_floorplan.def $(PLATFORM_LEFS)

check-$(SI_NAME)-slice: | $(SI_ECO_STAMP)
	mkdir -p $(SI_REPORTS)
	$(call slice_report,$(SI_RESULTS)/6_final.odb,$(SI_REPORTS))
	cat $(SI_REPORTS)/slice_check.txt

check-$(SI_NAME)-scan-sim: | $(SI_ECO_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk scan-sim SCAN_NETLIST=$(SI_RESULTS)/6_final.v CHECKS_DIR=$(SI_CHECKS)

check-$(SI_NAME)-fourstate-sim: | $(SI_ECO_STAMP)
	tools/sim/fourstate_netlist.sh $(SI_RESULTS)/6_final.v $(SI_CHECKS)/fourstate

# the ECO's cells and new nets on the layout, for the run record
.PHONY: eco-picture
eco-picture: | $(SI_ECO_STAMP)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py -rd def=$(SI_RESULTS)/6_final.def \
		-rd report=$(SI_REPORTS)/6_eco_$(SI_NAME).txt -rd png=runs/r13-eco-cells.png
