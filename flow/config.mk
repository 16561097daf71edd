# Vistula-CDR layout settings for OpenROAD-flow-scripts (asap7)

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = vistula_cdr
export DESIGN_NICKNAME = vistula_cdr
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/vistula_cdr.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# LVT first: it gives the flops, taps, ties and fill. Both corners are loaded
# so that repair sees setup at the slow one and hold at the fast one.
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list after the design does, so it is overridden.
# DFFHQx4 has no scan twin, scan flops come only from the swap, and flops stay
# LVT as synthesized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Floorplan
# The outline is frozen with the RTL. outline.py derived it from the frozen
# RTL's synthesis: (10,270.8 um2 of cells + 3,370.8 um2 of macros) / 0.52,
# 1.6 wide to 1 high, which gives 52.25% at the start.
export DIE_AREA = 0 0 209.196 131.760
export CORE_AREA = 2.160 2.160 207.036 129.600
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dont_touch.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_chains.tcl
