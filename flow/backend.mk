# router options that only the installed tool takes come from tools/tools.mk
CTS_TOOL_ARGS ?=
ECO_TOOL_ARGS ?=

# stage settings on the stock flow
# CTS_ARGS replaces the flow's own tree options, so the clock tree hook sets
# the buffer list itself.
BACKEND_SETTINGS = \
	PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/cts.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_ARGS="-sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)" \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl \
	SKIP_ANTENNA_REPAIR=1

# parasitics for the ECO round, as {corner file} pairs of the flow's corners
# (slow fast); empty extracts the routed design afresh
ECO_SPEF ?=

ECO_RESULTS := $(FLOW_BUILD)/results/asap7/ddsu/eco
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_CORNERS := SS TT FF

CTS_KEY := $(call key,$(PLACE_KEY) $(BACKEND_SETTINGS),flow/cts.tcl flow/spares.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),flow/route.tcl flow/layers.tcl)
FINAL_KEY := $(call key,$(ROUTE_KEY) final,/dev/null)
ECO_KEY := $(call key,$(FINAL_KEY) $(ECO_SPEF) $(ECO_TOOL_ARGS),flow/eco.tcl $(filter-out slow fast,$(ECO_SPEF)))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
# VIEWS_INPUTS: further files that a configuration's views are written from
VIEWS_INPUTS ?=
VIEWS_KEY := $(call key,$(ECO_KEY) $(VIEW_CORNERS),flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_INPUTS))

CTS_STAMP := $(STAMPS)/cts-$(CTS_KEY)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_KEY)
FINAL_STAMP := $(STAMPS)/final-$(FINAL_KEY)
ECO_STAMP := $(STAMPS)/eco-$(ECO_KEY)
VIEWS_STAMP := $(STAMPS)/views-$(VIEWS_KEY)

.PHONY: cts route final eco views signoff-base
.PHONY: check-clock-report check-slvt-share check-outline check-slice check-scan-sim check-fourstate-sim

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
eco: $(ECO_STAMP)
views: $(VIEWS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/views-*
	$(ORFS) $(BACKEND_SETTINGS) do-4_1_cts do-4_cts
	DEF_INPUT=$(RESULTS)/4_cts.odb DEF_OUTPUT=$(RESULTS)/4_cts.def $(WRITE_DEF)
	touch $@

# global route alone, with its repairs, for judging congestion and timing before
# detailed routing; the routed stage runs it again in full
GRT_STAMP := $(STAMPS)/grt-$(ROUTE_KEY)
.PHONY: grt
grt: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/grt-*
	$(ORFS) $(BACKEND_SETTINGS) do-5_1_grt
	DEF_INPUT=$(RESULTS)/5_1_grt.odb DEF_OUTPUT=$(RESULTS)/5_1_grt.def $(WRITE_DEF)
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/views-*
	$(ORFS) $(BACKEND_SETTINGS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DEF_INPUT=$(RESULTS)/5_route.odb DEF_OUTPUT=$(RESULTS)/5_route.def $(WRITE_DEF)
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/final-* $(STAMPS)/eco-* $(STAMPS)/views-*
	$(ORFS) $(BACKEND_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# the ECO round works on a copy in a variant of its own, then the flow's final
# report and GDS merge run there again
$(ECO_STAMP): | $(FINAL_STAMP)
	rm -f $(STAMPS)/eco-* $(STAMPS)/views-*
	rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/ddsu/eco $(FLOW_BUILD)/reports/asap7/ddsu/eco $(FLOW_BUILD)/objects/asap7/ddsu/eco
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_INPUT=$(RESULTS)/6_final.odb ECO_INPUT_SDC=$(RESULTS)/6_final.sdc \
		ECO_SPEF="$(ECO_SPEF)" ECO_REPAIR_ARGS="$(ECO_TOOL_ARGS)"
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# a script in static timing on the routed design, with the flow's libraries and LEFs
# and the constraints $(1); an ECO of a release names its flow variant and results
# $(call sta_run,SDC[,FLOW_VARIANT,RESULTS])
sta_run = $(ORFS) FLOW_VARIANT=$(or $(2),eco) OPENROAD_EXE=$(STA_EXE) run \
	'LIBS_SS=$$(SLOW_LIB_FILES)' 'LIBS_FF=$$(FAST_LIB_FILES)' 'LEFS=$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' \
	DESIGN=$(or $(3),$(ECO_RESULTS))/6_final.def SDC=$(CURDIR)/$(1)
STA_RUN = $(call sta_run,$(FUNC_SDC))

# hand-off views, one timing corner a session
# The timing models are written from constraints without driving cells, which
# would otherwise count into every arc of the model.
# $(call timing_views,FLOW_VARIANT,RESULTS,FUNCTIONAL_SDC,VIEWS_DIR)
define timing_views
grep -v set_driving_cell $(3) > $(4)/model/func.sdc
for corner in $(VIEW_CORNERS); do \
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
		VIEW_CORNER=$$corner VIEW_DESIGN=$(2)/6_final.odb \
		VIEW_SDC=$(4)/model/func.sdc VIEW_DIR=$(4) || exit 1; \
done
endef

# the hand-off constraints; a grade's are written as one file each, with the
# crossings that they source. A derivative that names HANDOFF_SDC_DIR ships
# files that stand alone: every source written in, and each port delay counted
# from the register clock pin that the mean-arrival rule picks on the routed
# tree; they must equal the committed copies there, which its sign-off reads.
HANDOFF_SDC_DIR ?=
HANDOFF_SDC_ARGS ?=
ifeq ($(GRADE),)
view_sdc = cp $(1) $(2)
else ifeq ($(HANDOFF_SDC_DIR),)
view_sdc = { echo "\# written by make from $(1) and $(CROSSINGS_SDC_FILE)"; sed '/^source .*crossings\.sdc/d' $(1); cat $(CROSSINGS_SDC_FILE); } > $(2)
else
# $(call view_sdc,SDC,OUTPUT[,FLOW_VARIANT,RESULTS])
view_sdc = $(call sta_run,$(1),$(3),$(4)) RUN_SCRIPT=$(CURDIR)/scripts/reference_pins.tcl RUN_LOG_NAME_STEM=reference_pins_$(basename $(notdir $(1))) \
		SPEF=$(or $(4),$(ECO_RESULTS))/6_final.spef REPORT=$(2).pins \
	&& python3 scripts/handoff_sdc.py $(1) --pins $(2).pins --margin-ps $(HANDOFF_SDC_MARGIN_PS) $(HANDOFF_SDC_ARGS) -o $(2)
view_sdc_check = for mode in $(notdir $(FUNC_SDC) $(SHIFT_SDC)); do \
		cmp $(VIEWS_DIR)/$$mode $(HANDOFF_SDC_DIR)/$$mode || { echo "$(HANDOFF_SDC_DIR)/$$mode differs from the routed tree's; see make update-handoff-sdc"; exit 1; }; \
	done
endif

$(VIEWS_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/views-*
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/model
	$(call view_sdc,$(FUNC_SDC),$(VIEWS_DIR)/func.sdc)
	$(call view_sdc,$(SHIFT_SDC),$(VIEWS_DIR)/shift.sdc)
	$(view_sdc_check)
	$(call timing_views,eco,$(ECO_RESULTS),$(FUNC_SDC),$(VIEWS_DIR))
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/ddsu.gds
	touch $@

# after a change that moves the tree: the derivative's hand-off constraints as
# the routed tree gives them, to be reviewed and committed
.PHONY: update-handoff-sdc
update-handoff-sdc:
	test -n "$(HANDOFF_SDC_DIR)"
	for mode in $(notdir $(FUNC_SDC) $(SHIFT_SDC)); do \
		test -f $(VIEWS_DIR)/$$mode || { echo "update-handoff-sdc: no $(VIEWS_DIR)/$$mode; run make views first"; exit 1; }; \
		cp $(VIEWS_DIR)/$$mode $(HANDOFF_SDC_DIR)/$$mode; \
	done

# sign-off: the command once, then the project's own checks; every check runs
# and any failure fails the target
# SIGNOFF_ARGS passes --record or --release to the command
OWN_CHECKS := clock-report slvt-share outline slice scan-sim fourstate-sim
SIGNOFF_FAILED := $(FLOW_BUILD)/signoff_failed.txt
SIGNOFF_ARGS ?=

signoff-base: $(VIEWS_STAMP)
	rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix check-,$(OWN_CHECKS)) || echo "own checks" >> $(SIGNOFF_FAILED)
	if [ -f $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_LEF_DIR)/$(SRAM_MASTER).lef


# the clock figures on sign-off's clocks: the shipped functional constraints and
# sign-off's parasitics of each corner, one corner a session
check-clock-report: | $(ECO_STAMP)
	test -f scripts/clock_report.tcl
	$(call sta_run,$(if $(HANDOFF_SDC_DIR),$(HANDOFF_SDC_DIR)/func.sdc,$(FUNC_SDC))) \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
		SPEF_SS=$(CURDIR)/$(SIGNOFF_PARASITICS)/SS.spef SPEF_FF=$(CURDIR)/$(SIGNOFF_PARASITICS)/FF.spef

check-slvt-share: | $(ECO_STAMP)
	test -f scripts/slvt_share.py
	python3 scripts/slvt_share.py $(ECO_RESULTS)/6_final.def

OUTLINE_ARGS ?=
check-outline: | $(ECO_STAMP)
	test -f scripts/outline_check.py
	python3 scripts/outline_check.py $(RESULTS)/2_floorplan.def $(PLATFORM_LEFS) $(OUTLINE_ARGS)

# the slice report on the routed database, against the sites written at placement
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/ddsu/eco
check-slice: | $(ECO_STAMP)
	mkdir -p $(ECO_REPORTS)
	$(call slice_report,$(ECO_RESULTS)/6_final.odb,$(ECO_REPORTS))
	cat $(ECO_REPORTS)/slice_check.txt

# the worst paths of the functional mode and of each SRAM, one corner a session,
# on the parasitics that the sign-off command extracted
SIGNOFF_PARASITICS := build/signoff/$(SIGNOFF_NAME)/parasitics
.PHONY: report-paths
report-paths: | $(ECO_STAMP)
	mkdir -p $(ECO_REPORTS)
	for corner in SS FF; do \
		test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "report-paths: no $(SIGNOFF_PARASITICS)/$$corner.spef, run make signoff first"; exit 1; }; \
		$(STA_RUN) RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$$corner TIMING_CORNER=$$corner \
			SPEF=$(CURDIR)/$(SIGNOFF_PARASITICS)/$$corner.spef \
			SLICE_SITES=$(RESULTS)/slice_sites.txt REPORT=$(ECO_REPORTS)/worst_paths_$$corner.txt || exit 1; \
	done
	cat $(ECO_REPORTS)/worst_paths_SS.txt $(ECO_REPORTS)/worst_paths_FF.txt

# the README's layout picture, from the routed DEF with the wiring hidden
LAYOUT_PICTURE ?= runs/layout.png
.PHONY: picture
picture: | $(ECO_STAMP)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def=$(ECO_RESULTS)/6_final.def -rd png=$(LAYOUT_PICTURE)

# the four-state run takes the RTL unless FOURSTATE_NETLIST names a netlist
CHECKS_DIR ?= build/checks
FOURSTATE_NETLIST ?=

check-scan-sim: | $(ECO_STAMP)
	test -f tools/sim.mk
	$(MAKE) --no-print-directory -f tools/sim.mk scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_DIR=$(CHECKS_DIR)

check-fourstate-sim:
	test -f tools/sim.mk
	$(MAKE) --no-print-directory -f tools/sim.mk fourstate-sim CHECKS_DIR=$(CHECKS_DIR) FOURSTATE_NETLIST=$(FOURSTATE_NETLIST)
