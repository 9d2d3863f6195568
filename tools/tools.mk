# synthesis, place and route and their command lines; the root Makefile includes this file

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
STA_EXE := $(shell command -v openroad)
PNR_THREADS ?= 8

# synthesis: the netlist and reports go to $(SYNTH_DIR)
SYNTH_NETLIST = $(SYNTH_DIR)/ddsu.v
# a grade synthesizes its own copy of the sources (SYNTH_TREE) with its own settings
SYNTH_SETTINGS ?=
ifeq ($(SYNTH_TREE),)
SYNTH_CMD = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(DIGITS_PER_PASS) > $(SYNTH_DIR)/synth.log 2>&1
else
SYNTH_CMD = $(call COPY_SYNTH_CMD,$(SYNTH_TREE),$(SYNTH_DIR),SYNTH_SDC=$(FLOW_SDC) $(SYNTH_SETTINGS))
endif

# the stock flow on the synthesized netlist, with the project's hooks from flow/config.mk; its
# stages run one at a time even under make -j, since each reads the one before
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SKIP_REPORT_METRICS=1

# databases of the router can only be read by it, so each saved stage is also written as DEF
WRITE_DEF = $(PNR_EXE) -exit tools/write_def.tcl

# checks and reports on a saved stage
FLOW_CHECKS = $(PNR_EXE) -exit flow/checks.tcl
FLOW_REPORT = $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/report.tcl
ON_DB = $(PNR_EXE) -exit tools/run_on_db.tcl

# the tree builder spends skew on timing unless it is bounded
CTS_TOOL_ARGS = -max_skew 30

# ECO repairs touch only the failing paths
ECO_TOOL_ARGS = -few_cells
