CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SIM_THREADS ?= 2

.PHONY: scan-sim fourstate-sim

scan-sim:
	SIM_THREADS=$(SIM_THREADS) tools/sim/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan

FOURSTATE_NETLIST ?=
fourstate-sim:
ifeq ($(FOURSTATE_NETLIST),)
	SIM_THREADS=$(SIM_THREADS) tools/sim/fourstate_sim.sh $(CHECKS_DIR)/fourstate
else
	SIM_THREADS=$(SIM_THREADS) tools/sim/fourstate_netlist.sh $(FOURSTATE_NETLIST) $(CHECKS_DIR)/fourstate
endif

# unit tests, each in a folder of its own
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_DIR := $(CHECKS_DIR)/units
UNIT_SIM = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

.PHONY: unit-tests unit-iter unit-iter-ordering unit-mul unit-rem unit-edge unit-edge-single_issue unit-ring unit-reset unit-seed-lowpower unit-seed-widemem
unit-tests: unit-iter unit-iter-ordering unit-mul unit-rem unit-edge unit-edge-single_issue unit-ring unit-reset unit-seed-lowpower unit-seed-widemem

# the mixed vectors under back-pressure, timed against the cycle model, then the
# directed vectors with q checked against the datapath model
# $(call iter_replay,FOLDER,RTL FOLDER,AGE RULE)
iter_files = tests/units/iter_tb.sv $(2)/ddsu_iter.v $(2)/ddsu_mul.v $(2)/ddsu_rem.v $(2)/ddsu_clock_gate.v $(KIT_CELLS)

define iter_replay
	mkdir -p $(1)
	$(UNIT_SIM) $(iter_files) --top iter_tb -G K=$(DIGITS_PER_PASS) +stall=40 +timing=$(1)/timing.txt \
		> $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
	tail -3 $(1)/sim.log
	python3 tests/units/iter_timing.py -k $(DIGITS_PER_PASS) --age $(3) --vectors tests/units/iter_vectors.hex --trace $(1)/timing.txt
	python3 tests/units/iter_directed.py -k $(DIGITS_PER_PASS) --out $(1)/directed.hex
	$(UNIT_SIM) $(iter_files) --top iter_tb -G K=$(DIGITS_PER_PASS) +vectors=$(1)/directed.hex +quotients=1 \
		> $(1)/directed.log 2>&1 || { tail -20 $(1)/directed.log; exit 1; }
	tail -4 $(1)/directed.log
endef

# releases 1.0 to 1.6 under the cycle model's older rule of their own
unit-iter:
	$(call iter_replay,$(UNIT_DIR)/iter,rtl,entry)

# release 1.7's iteration unit, from its patched copy
unit-iter-ordering: ordering-tree
	$(call iter_replay,$(UNIT_DIR)/iter-ordering,$(OR_TREE)/rtl,accepted)

unit-mul:
	mkdir -p $(UNIT_DIR)/mul
	$(UNIT_SIM) tests/units/mul_tb.sv rtl/ddsu_mul.v rtl/ddsu_clock_gate.v $(KIT_CELLS) \
		--top mul_tb -G K=$(DIGITS_PER_PASS) > $(UNIT_DIR)/mul/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/mul/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/mul/sim.log

unit-rem:
	mkdir -p $(UNIT_DIR)/rem
	$(UNIT_SIM) tests/units/rem_tb.sv rtl/ddsu_rem.v rtl/ddsu_clock_gate.v $(KIT_CELLS) \
		--top rem_tb -G K=$(DIGITS_PER_PASS) > $(UNIT_DIR)/rem/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/rem/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/rem/sim.log

unit-edge:
	mkdir -p $(UNIT_DIR)/edge
	python3 tests/units/edge_stimulus.py --out $(UNIT_DIR)/edge/stimulus.hex
	$(UNIT_SIM) tests/units/edge_tb.sv rtl/ddsu_issue.v rtl/ddsu_unpack.v rtl/ddsu_pack.v rtl/ddsu_clock_gate.v $(KIT_CELLS) \
		--top edge_tb +stimulus=$(UNIT_DIR)/edge/stimulus.hex > $(UNIT_DIR)/edge/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/edge/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/edge/sim.log

# release 1.1's patched issue unit with the single-issue bit clear, which must behave as release 1.0's
unit-edge-single_issue: eco-tree
	mkdir -p $(UNIT_DIR)/edge-single_issue
	python3 tests/units/edge_stimulus.py --out $(UNIT_DIR)/edge-single_issue/stimulus.hex
	$(UNIT_SIM) -D SINGLE_ISSUE tests/units/edge_tb.sv $(SI_BUILD)/rtl/ddsu_issue.v $(SI_BUILD)/rtl/ddsu_unpack.v \
		$(SI_BUILD)/rtl/ddsu_pack.v $(SI_BUILD)/rtl/ddsu_clock_gate.v $(KIT_CELLS) --top edge_tb \
		+stimulus=$(UNIT_DIR)/edge-single_issue/stimulus.hex > $(UNIT_DIR)/edge-single_issue/sim.log 2>&1 \
		|| { tail -20 $(UNIT_DIR)/edge-single_issue/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/edge-single_issue/sim.log

# the low-power build's seed unit, whose SRAM clocks are gated by their enables
LOWPOWER_RTL := build/grade-lowpower/tree/rtl

unit-seed-lowpower:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=lowpower grade-tree
	mkdir -p $(UNIT_DIR)/seed-lowpower
	$(UNIT_SIM) tests/units/seed_tb.sv $(LOWPOWER_RTL)/ddsu_seed.v $(LOWPOWER_RTL)/ddsu_seed_ram.v \
		$(LOWPOWER_RTL)/ddsu_ram_clock_gate.v tb/models/fakeram_256x64.v $(KIT_CELLS) --top seed_tb \
		> $(UNIT_DIR)/seed-lowpower/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/seed-lowpower/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/seed-lowpower/sim.log

# the wide-memory build's seed unit, whose table writes are read-modify-writes
WIDEMEM_RTL := build/grade-widemem/tree/rtl

unit-seed-widemem:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=widemem grade-tree
	mkdir -p $(UNIT_DIR)/seed-widemem
	$(UNIT_SIM) tests/units/seed_wide_tb.sv $(WIDEMEM_RTL)/ddsu_seed.v $(WIDEMEM_RTL)/ddsu_seed_ram.v \
		$(WIDEMEM_RTL)/ddsu_ram_clock_gate.v grade/widemem/fakeram_256x128.v $(KIT_CELLS) --top seed_wide_tb \
		> $(UNIT_DIR)/seed-widemem/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/seed-widemem/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/seed-widemem/sim.log

unit-ring:
	mkdir -p $(UNIT_DIR)/ring
	cd tests/units && $(UNIT_SIM) -F ring_kit.f --top ring_tb > $(CURDIR)/$(UNIT_DIR)/ring/sim.log 2>&1 || { tail -20 $(CURDIR)/$(UNIT_DIR)/ring/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/ring/sim.log

unit-reset:
	mkdir -p $(UNIT_DIR)/reset
	$(UNIT_SIM) tests/units/reset_tb.sv $(wildcard rtl/*.v) tb/models/fakeram_256x64.v $(KIT_CELLS) \
		--top reset_tb --seed 1 +seed_table=model/seed_table.hex > $(UNIT_DIR)/reset/sim.log 2>&1 || { tail -20 $(UNIT_DIR)/reset/sim.log; exit 1; }
	tail -3 $(UNIT_DIR)/reset/sim.log

# power of a routed design with the unit idle, from the netlist's activity in the
# workload run; IDLE_WINDOW=workload takes the bench's throughput window instead, as a
# check against sign-off's figure
IDLE_NETLIST ?= $(SI_RESULTS)/6_final.v
IDLE_DEF ?= $(SI_RESULTS)/6_final.def
IDLE_SPEF ?= build/signoff/ddsu_single_issue/parasitics/SS.spef
IDLE_SDC ?= eco/single_issue/func.sdc
IDLE_LIMITS ?= signoff/ddsu.limits.toml
IDLE_DIR ?= $(CHECKS_DIR)/idle_power
IDLE_WINDOW ?= idle
IDLE_THREADS ?= 4

.PHONY: idle-power
idle-power: eco-tree
	@for file in $(IDLE_NETLIST) $(IDLE_DEF) $(IDLE_SPEF) $(IDLE_SDC) $(IDLE_LIMITS); do \
		test -f $$file || { echo "idle-power: missing $$file" >&2; exit 1; }; \
	done
	SIM_THREADS=$(IDLE_THREADS) BENCH_DIR=$(CURDIR)/$(SI_BUILD)/tb tools/sim/idle_activity.sh $(IDLE_NETLIST) $(IDLE_DIR) $(IDLE_WINDOW)
	$(call sta_run,$(IDLE_SDC)) NUM_CORES=$(IDLE_THREADS) LOG_DIR=$(abspath $(IDLE_DIR)) \
		RUN_SCRIPT=$(CURDIR)/scripts/idle_power.tcl RUN_LOG_NAME_STEM=idle_power TIMING_CORNER=SS \
		DESIGN=$(abspath $(IDLE_DEF)) SPEF=$(abspath $(IDLE_SPEF)) LIMITS=$(IDLE_LIMITS) \
		ACTIVITY=$(abspath $(IDLE_DIR))/activity.txt WINDOW=$(abspath $(IDLE_DIR))/window.txt \
		REPORT=$(abspath $(IDLE_DIR))/power.txt
