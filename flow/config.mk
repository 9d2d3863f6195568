export PLATFORM = asap7
export DESIGN_NAME = ddsu
export DESIGN_NICKNAME = ddsu

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export CROSSINGS_SDC = $(PROJECT_DIR)/constraints/crossings.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# libraries: every flavour, SS for setup and FF for hold; the SRAM has one view for both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the platform sets its own list after this file, so it is overridden here; SDFH stays
# free so that repair can size scan flops, and DFFHQx4 has no scan twin
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DHL* DLL*
export DONT_USE_CELLS

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export FLOOR_UTILIZATION = 54
export FLOOR_ASPECT = 1.5
export FLOOR_MARGIN = 1.08
export FLOOR_PORT_BAND = 0.22
# core frozen with the RTL at commit 2d18a4c, so the macro keeps its footprint
export FLOOR_CORE_SIZE = 136.080 90.450
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 10.8
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# signals stay on M1 to M7; M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slice.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export SCAN_CORE_CHAINS = 8
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# spare cells, added before the clock tree
export SPARE_CELLS_TCL = $(FLOW_DIR)/spares.tcl

# clock tree: LVT buffers; its hooks are set with the later stages
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_BUF_CELL = BUFx8_ASAP7_75t_L
