PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = oit_top
export DESIGN_NICKNAME = oit_top
export PLATFORM = asap7

# SOURCES
# The slice RTL is not read. Its Liberty view defines the module.
# SLOTS comes from the RTL package unless OIT_SLOTS is given.
OIT_SLOTS ?=

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  oit_pkg.sv \
  oit_fifo.sv \
  oit_iso_and.sv \
  oit_clamp.sv \
  oit_power_ctrl.sv \
  oit_input_stage.sv \
  oit_tile_table.sv \
  oit_dispatcher.sv \
  oit_spine_stage.sv \
  oit_cull_return.sv \
  oit_resolve_return.sv \
  oit_or_stage.sv \
  oit_tile_sequence.sv \
  oit_resolve_arbiter.sv \
  oit_top.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/oit_top.sdc
export UPF_FILE = $(PROJECT_ROOT)/upf/oit_top.upf

# SLICE VIEWS
# The slice flow writes its abstract beside its results. Before the slice
# is routed, that abstract comes from its placement (ABSTRACT_SOURCE).
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/r11/build/oit_slice/results/asap7/oit_slice/base

# The top's router reads a run-time copy of the slice abstract without its
# M6 obstruction, since the global router gives a block's next layer up no
# capacity when that layer is the top routing layer; the top blocks M6 over
# each slice itself (top_slice_blockages.tcl). The copy is made whenever
# ORFS reads this file, and replaces the last one only if its content
# differs, so it always follows SLICE_VIEWS and keeps its date otherwise.
export SLICE_ROUTE_LEF = $(WORK_HOME)/slice_route/$(or $(FLOW_VARIANT),base)/oit_slice.lef
SLICE_ROUTE_LEF_STATUS := $(shell mkdir -p $(dir $(SLICE_ROUTE_LEF)) && \
  python3 $(FLOW_SCRIPTS)/top_slice_lef.py $(SLICE_VIEWS)/oit_slice.lef M6 $(SLICE_ROUTE_LEF).tmp && \
  { cmp -s $(SLICE_ROUTE_LEF).tmp $(SLICE_ROUTE_LEF) || cp $(SLICE_ROUTE_LEF).tmp $(SLICE_ROUTE_LEF); } && \
  rm $(SLICE_ROUTE_LEF).tmp && echo ok)
ifneq ($(SLICE_ROUTE_LEF_STATUS),ok)
$(error could not write the top's copy of the slice abstract from $(SLICE_VIEWS)/oit_slice.lef)
endif
export ADDITIONAL_LEFS = $(SLICE_ROUTE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/oit_slice_slow.lib

# LIBRARIES
# Same Vt order and cell bars as the slice, for the same reasons.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/oit_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/oit_slice_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/oit_slice_typ.lib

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
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_slices.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_release_regions.tcl
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
# Hold is repaired to 12 ps, as in the slice, which leaves about 6 ps for
# the difference that flat timing shows. Run t11 tried 20 ps after the tree
# and on the global route (2,791 hold buffers after the tree against 1,475,
# setup -43 ps at global route), then 20 ps on the global route only with
# the early inputs cut from 20 to 12 ps (setup -62 ps at global route). Both
# missed on quad port paths strung with hold buffers, so the margin stays.
export HOLD_SLACK_MARGIN = 12
export SLEW_MARGIN = 35

# CLOCK TREE
# Port budgets count from the built tree, so timing is repaired only after
# the constraints are read again in the post-tree hook.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_strips.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)

# VIEWS
# As the slice's: input checks measured again with the derates at these
# slews (ps) and written as tables, and an early clock-to-output arc on
# every output (view_arcs.tcl, view_arcs.py).
export VIEW_ARC_SLEWS = 5 20 40 80 160 280
export VIEW_ARCS_SCRIPT = $(FLOW_SCRIPTS)/view_arcs.py

# GLOBAL ROUTE
# Timing and slew are repaired after the tree and again on the global
# route's parasitics, with the router following the changes, and last on
# extracted parasitics in the routed-database ECO (top_eco.tcl). With the
# queues in vertical strips the route converges in under a minute; a route
# that ends with overflow still writes its database and congestion report
# for inspection.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# The router stops after 20 passes, so that a congested run still ends with
# a database and a marker count to judge.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISH
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
