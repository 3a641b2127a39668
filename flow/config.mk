FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = pte
export DESIGN_NICKNAME = pte
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow unsets SDC_FILE after synthesis, and the tree's hook reads the constraints again.
export CONSTRAINTS_SDC = $(SDC_FILE)
export NUM_CORES ?= 8

# The enable stays free in layout, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it by case analysis in each mode, but for B3's shift mode, which times it.
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# The first threshold gives taps, ties and fill; synthesis chooses among all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform overwrites a plain assignment. DFFHQx4 has no scan twin, and the flops without
# one (asynchronous set and reset, falling edge) and latches stay out as well.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*

# FLOORPLAN
# An L in a square of 220.32 um whose northeast quarter is the transmit scheduler's notch. The core
# keeps 1.08 um (four rows) from every edge, the notch's two edges included: 35,459 um2, which the
# scan netlist, taps and macros fill to 52%.
export DIE_AREA = 0 0 220.32 0 220.32 110.16 110.16 110.16 110.16 220.32 0 220.32
export CORE_AREA = 1.08 1.08 219.24 1.08 219.24 109.08 109.08 109.08 109.08 219.24 1.08 219.24
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals stay on M2 to M7; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 16
export SCAN_CHAIN_LENGTH = 1000

# REPAIR
# Hold is repaired on estimated wires with 15 ps in hand, because routing took up to 11 ps of it
# on paths into the SRAMs, and sign-off reads those at the fast corner from extracted wires.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# CLOCK TREES
# The macros' clock pins are sinks of the register tree, which balances them with the registers.
# The hooks delay the AXI tree to the core clock's mean, and repair at both corners once the port
# budgets count from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING AND FINISH
# The macros have no layout of their own, and M8 and M9 get their resistance for the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
