# equivalence of the placed design against the RTL, or against the patched copy that a
# grade synthesizes; the root Makefile includes this file

EQUIV_DB ?= $(RESULTS)/3_place.odb
EQUIV_DIR = build/equiv/$(FLOW_NAME)$(if $(EQUIV_FAULT),-fault)
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 900

.PHONY: equiv

# EQUIV_FAULT=1 swaps one AND2 for an OR2 in the netlist's copy, and the check must then fail
equiv: $(PLACE_STAMP)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_FAULT=$(EQUIV_FAULT) EQUIV_SYNTH_NETLIST=$(SYNTH_NETLIST) \
		$(if $(SYNTH_TREE),EQUIV_SOURCE_DIR=$(SYNTH_TREE) SYNTH_SDC=$(FLOW_SDC) $(SYNTH_SETTINGS)) \
		tools/equiv/run.sh $(EQUIV_DB) $(EQUIV_DIR) $(DIGITS_PER_PASS)
