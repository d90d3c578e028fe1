PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM_VIEWS := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = oit_slice
export DESIGN_NICKNAME = oit_slice
export PLATFORM = asap7

# SOURCES
# SLOTS comes from the RTL package unless OIT_SLOTS is given.
OIT_SLOTS ?=

SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/oit_slice.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(SLICE_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/oit_slice.sdc

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram7_64x256.lib

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT must stay at
# or below 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN, which
# the scan swap replaces with SDFH. The RVT XOR and XNOR cells of the fast
# Liberty have arcs that the slow one lacks (STA-1111), which leaves their
# fast-corner delays unmatched, so only their LVT and SLVT versions are used.
# The platform assigns this list with =, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_DEFINES = $(if $(OIT_SLOTS),-D OIT_SLOTS=$(OIT_SLOTS))
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/slice_scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_supplies.tcl
export MAX_ROUTING_LAYER = M6

# TIMING REPAIR
# Hold is repaired to 12 ps, which leaves about 6 ps for the difference that
# flat timing of the whole block shows against the slice alone.
export HOLD_SLACK_MARGIN = 12
# Extracted slews on the wide select nets came out 10% above the estimates
# that repair works from, so slews are repaired to 80% of the Liberty limit.
export SLEW_MARGIN = 20

# CLOCK TREE
# Port budgets count from the built tree, so timing is repaired only after
# the constraints are read again in the post-tree hook.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/slice_rc.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_sram_clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(SDC_FILE)

# VIEWS
# Each view's input checks are measured again with the derates at these
# input slews (ps) and written as tables by view_arcs.py, which also adds
# an early clock-to-output arc (slice_abstract.tcl). The last slew is the
# views' limit on every input.
export VIEW_ARC_SLEWS = 5 20 40 80 160 280
export VIEW_ARCS_SCRIPT = $(FLOW_SCRIPTS)/view_arcs.py

# ECO
# After routing, timing is read on extracted parasitics and repaired by a
# scripted ECO (eco.tcl). The hold margin covers the difference between
# this extraction and sign-off's.
export ECO_HOLD_MARGIN = 5
export ECO_SETUP = 1
