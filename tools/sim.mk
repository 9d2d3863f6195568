CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SIM_THREADS ?= 2

.PHONY: scan-sim fourstate-sim

scan-sim:
	SIM_THREADS=$(SIM_THREADS) tools/sim/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan

fourstate-sim:
	SIM_THREADS=$(SIM_THREADS) tools/sim/fourstate_sim.sh $(CHECKS_DIR)/fourstate
