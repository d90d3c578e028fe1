# Bentong-OIT build, simulation, flow and sign-off.
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
THREADS ?= 4
export TMPDIR := /tmp
export FLOW_HOME NUM_CORES

json = $(shell python3 -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join($(2)))')

RTL_FILES := $(call json,design.json,d["files"])
BENCH_FILES := $(call json,design.json,d["bench"]["files"])
TESTS := $(call json,design.json,[p.replace("+","").replace(" ",",") for p in d["bench"]["plusargs"]])
SRAM_MODEL := tb/models/fakeram7_64x256.sv
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_FILES := $(RTL_FILES) $(SRAM_MODEL) $(KIT_CELLS) $(BENCH_FILES)
OIT_SLOTS ?= 5

.PHONY: all lint sim slots ci signoff clean FORCE
all: sim

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module oit_top \
	  +define+OIT_SLOTS=$(OIT_SLOTS) $(RTL_FILES) $(SRAM_MODEL) $(KIT_CELLS)

# SIMULATION
# The bench is built once for each SLOTS value; every run is one of design.json's plusargs.
build/sim/slots%/Voit_tb: $(SIM_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module oit_tb +define+OIT_SLOTS=$* -Mdir $(@D) -o Voit_tb $(SIM_FILES) > $(@D)/build.log 2>&1

sim: build/sim/slots$(OIT_SLOTS)/Voit_tb
	scripts/run_bench.sh $< build/sim/slots$(OIT_SLOTS) $(TESTS)

# Elaboration and a short run at every allowed SLOTS value
slots: build/sim/slots3/Voit_tb build/sim/slots4/Voit_tb build/sim/slots5/Voit_tb
	for slots in 3 4 5; do scripts/run_bench.sh build/sim/slots$$slots/Voit_tb build/sim/slots$$slots test=hazard test=tile_end; done

clean:
	rm -rf build/sim

# PHYSICAL FLOW
# Each stage reruns when the content of its inputs changes: the stage's stamp depends on a
# hash file that is rewritten only when the hash of the inputs (and of the stage before)
# differs, so a fresh checkout over an old build folder redoes nothing that is current.
# The level's configuration and hooks are inputs of every stage; a script that only a late
# stage runs is an input of that stage, and so of those after it.
# The stage's own variables count with the checkout's path taken out of them, so that a
# checkout at another path over the same build folder also redoes nothing that is current.
# The variant "base" is the design; "ci" is the landing checks' own copy through placement.
SLICE_RTL := $(call json,designs/oit_slice.json,d["files"])
TOP_RTL := $(filter-out $(SLICE_RTL),$(RTL_FILES)) rtl/oit_pkg.sv
TOP_LATE_SCRIPTS := flow/scripts/top_grt_slew.tcl flow/scripts/top_eco.tcl flow/scripts/top_abstract.tcl
SLICE_LATE_SCRIPTS := flow/scripts/slice_abstract.tcl
FLOW_FILES_oit_slice = flow/orfs.sh flow/oit_slice/config.mk \
  $(filter-out $(SLICE_LATE_SCRIPTS),$(wildcard flow/scripts/slice_*.tcl)) $(wildcard constraints/oit_slice*.sdc)
FLOW_FILES_oit_top = flow/orfs.sh flow/oit_top/config.mk \
  $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard flow/scripts/top_*.tcl)) flow/scripts/top_slice_lef.py \
  $(wildcard constraints/oit_top*.sdc) $(wildcard upf/*.upf)
OIT_SLOTS_FLOW ?=

# $(1) level, $(2) variant, $(3) stage, $(4) stage before, $(5) ORFS targets, $(6) further inputs,
# $(7) further ORFS variables
define flow_stage
build/hash/$(1)_$(2)_$(3): $(if $(4),build/stamp/$(1)_$(2)_$(4)) FORCE
	@HASH_EXTRA="$$(OIT_SLOTS_FLOW) $(subst $(CURDIR)/,,$(7))" scripts/hash_inputs.sh $$@ $(if $(4),build/hash/$(1)_$(2)_$(4)) $$(FLOW_FILES_$(1)) $(6)
build/stamp/$(1)_$(2)_$(3): build/hash/$(1)_$(2)_$(3)
	$(foreach target,$(5),env -u MAKEFLAGS -u MFLAGS flow/orfs.sh $(1) $(target) FLOW_VARIANT=$(2) OIT_SLOTS=$$(OIT_SLOTS_FLOW) $(7) &&) true
	mkdir -p $$(@D) && cp $$< $$@
.PHONY: $(1)-$(2)-$(3)
$(1)-$(2)-$(3): build/stamp/$(1)_$(2)_$(3)
endef

# The placer, router and repair give thread-dependent results, so each level of the design
# runs at a fixed thread count. The flow's own make runs without this make's flags, so that
# a parallel sign-off (below) runs each flow stage as a serial one does.
SLICE_THREADS := NUM_CORES=6
TOP_THREADS := NUM_CORES=8
THREADS_base := $(SLICE_THREADS)
THREADS_ci :=

# The last timing repair is an ECO on the routed database, on extracted parasitics.
ECO_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

SLICE_VIEWS_base := $(CURDIR)/build/oit_slice/results/asap7/oit_slice/base
SLICE_VIEWS_ci := $(CURDIR)/build/oit_slice/results/asap7/oit_slice/ci

# slice
$(foreach variant,base ci,$(eval $(call flow_stage,oit_slice,$(variant),synth,,clean_synth synth,$(SLICE_RTL),$(THREADS_$(variant)))))
$(foreach variant,base ci,$(eval $(call flow_stage,oit_slice,$(variant),floorplan,synth,clean_floorplan do-floorplan,,$(THREADS_$(variant)))))
$(foreach variant,base ci,$(eval $(call flow_stage,oit_slice,$(variant),place,floorplan,clean_place do-place,,$(THREADS_$(variant)))))
$(eval $(call flow_stage,oit_slice,base,cts,place,clean_cts do-cts,,$(SLICE_THREADS)))
$(eval $(call flow_stage,oit_slice,base,route,cts,clean_route do-route,,$(SLICE_THREADS)))
$(eval $(call flow_stage,oit_slice,base,eco,route,run,flow/scripts/eco.tcl,$(ECO_SCRIPT) $(SLICE_THREADS)))
$(eval $(call flow_stage,oit_slice,base,finish,eco,clean_finish do-finish do-gds,,$(SLICE_THREADS)))
# Liberty views one corner per session, so that each keeps its own clock-to-output, from the
# constraints' abstract mode, which leaves clk without a driving cell
VIEWS_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl
$(eval $(call flow_stage,oit_slice,base,views,finish,run,flow/scripts/slice_abstract.tcl flow/scripts/view_arcs.tcl flow/scripts/view_arcs.py,$(VIEWS_SCRIPT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow $(SLICE_THREADS)))
$(eval $(call flow_stage,oit_slice,base,views_fast,views,run,,$(VIEWS_SCRIPT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast $(SLICE_THREADS)))
$(eval $(call flow_stage,oit_slice,base,views_typ,views_fast,run,,$(VIEWS_SCRIPT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ $(SLICE_THREADS)))
# Before routing, the landing checks take views of the placed slice
$(eval $(call flow_stage,oit_slice,ci,views,place,do-generate_abstract,,ABSTRACT_SOURCE=3_place CORNERS=slow))
$(eval $(call flow_stage,oit_slice,ci,views_fast,views,do-generate_abstract,,ABSTRACT_SOURCE=3_place CORNERS=fast))

# Each level's views give every signal input a slew limit, which write_timing_model leaves
# out, so that the level above repairs and signs off the edge at each pin. In run t17 the
# slice's wire from a pin to its first cell added up to 23 ps at the slow corner, and the
# top's 10.5 ps, so 280 ps at a pin keeps the first cell under the library's 320 ps. The
# views are rewritten in place by a stage of their own after the last view, so that the
# stages before it keep their hashes.
VIEW_SLEW_PS := 280
VIEW_SLEW_SCRIPT := flow/scripts/view_input_slew.py
VIEW_SUPPLIES := VDD,VSS,VDD_SRT
# $(1) level, $(2) variant, $(3) the stage that writes the last view, $(4) the views' folder,
# $(5) their corners
define view_limit_stage
build/hash/$(1)_$(2)_views_limit: build/stamp/$(1)_$(2)_$(3) FORCE
	@HASH_EXTRA="$(VIEW_SLEW_PS) $(VIEW_SUPPLIES)" scripts/hash_inputs.sh $$@ build/hash/$(1)_$(2)_$(3) $(VIEW_SLEW_SCRIPT)
build/stamp/$(1)_$(2)_views_limit: build/hash/$(1)_$(2)_views_limit
	python3 $(VIEW_SLEW_SCRIPT) $(VIEW_SLEW_PS) $(VIEW_SUPPLIES) $(foreach corner,$(5),$(4)/$(1)_$(corner).lib)
	mkdir -p $$(@D) && cp $$< $$@
.PHONY: $(1)-$(2)-views_limit
$(1)-$(2)-views_limit: build/stamp/$(1)_$(2)_views_limit
endef
$(eval $(call view_limit_stage,oit_slice,base,views_typ,$(SLICE_VIEWS_base),slow fast typ))
$(eval $(call view_limit_stage,oit_slice,ci,views_fast,$(SLICE_VIEWS_ci),slow fast))

# top, on the slice views of the same variant
$(foreach variant,base ci,$(eval $(call flow_stage,oit_top,$(variant),synth,,clean_synth synth,$(TOP_RTL) build/hash/oit_slice_$(variant)_views_limit,SLICE_VIEWS=$(SLICE_VIEWS_$(variant)))))
build/hash/oit_top_base_synth: build/stamp/oit_slice_base_views_limit
build/hash/oit_top_ci_synth: build/stamp/oit_slice_ci_views_limit
$(eval $(call flow_stage,oit_top,base,floorplan,synth,clean_floorplan do-floorplan,,SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,place,floorplan,clean_place do-place,,SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,cts,place,clean_cts do-cts,,SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
# Global route is a stage of its own, so that it is judged, and detailed routing restarted,
# without repeating the other.
# The global route ends with its own slew step, which makes the drivers of nets that its
# incremental reroutes took on detours stronger (top_grt_slew.tcl).
$(eval $(call flow_stage,oit_top,base,grt,cts,clean_route do-grt,flow/scripts/top_grt_slew.tcl,SLICE_VIEWS=$(SLICE_VIEWS_base) \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/top_grt_slew.tcl $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
# The top's ECO repairs on extracted parasitics, on the routed database: cells on failing
# paths and slew drivers go to the faster threshold of the same outline, and only where
# that is not enough does a driver grow or a net get a buffer, after which the touched
# nets and those that the route stage left with violations are routed again in their
# guides (top_eco.tcl). It writes the database that the finish stage reads.
TOP_ECO_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
$(eval $(call flow_stage,oit_top,base,eco,route,run,flow/scripts/top_eco.tcl scripts/flat_timing.tcl,$(TOP_ECO_SCRIPT) SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,finish,eco,clean_finish do-finish do-gds,,SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)))
# The block's own views for chip integration, one corner per session as for the slice
TOP_VIEWS_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl SLICE_VIEWS=$(SLICE_VIEWS_base) $(TOP_THREADS)
$(eval $(call flow_stage,oit_top,base,views,finish,run,flow/scripts/top_abstract.tcl flow/scripts/view_arcs.tcl flow/scripts/view_arcs.py,$(TOP_VIEWS_SCRIPT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow))
$(eval $(call flow_stage,oit_top,base,views_fast,views,run,,$(TOP_VIEWS_SCRIPT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast))
$(eval $(call flow_stage,oit_top,base,views_typ,views_fast,run,,$(TOP_VIEWS_SCRIPT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ))
$(eval $(call view_limit_stage,oit_top,base,views_typ,$(CURDIR)/build/oit_top/results/asap7/oit_top/base,slow fast typ))

.PHONY: slice-place slice top
slice-place: oit_slice-ci-place
slice: oit_slice-base-views_limit
top: oit_top-base-finish

# HAND-OFF VIEWS
# Each level's GDS, netlist, parasitics and abstract, the constraints of every mode and the
# power intent, gathered from the routed levels.
HANDOFF := build/handoff
TOP_RESULTS := build/oit_top/results/asap7/oit_top/base
.PHONY: handoff
handoff: slice oit_top-base-views_limit release-sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/oit_slice $(HANDOFF)/oit_top $(HANDOFF)/constraints $(HANDOFF)/upf
	cp $(SLICE_VIEWS_base)/6_final.gds $(SLICE_VIEWS_base)/6_final.v $(SLICE_VIEWS_base)/6_final.spef \
	  $(SLICE_VIEWS_base)/oit_slice.lef $(SLICE_VIEWS_base)/oit_slice_slow.lib $(SLICE_VIEWS_base)/oit_slice_typ.lib \
	  $(SLICE_VIEWS_base)/oit_slice_fast.lib $(HANDOFF)/oit_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/oit_top.lef \
	  $(TOP_RESULTS)/oit_top_slow.lib $(TOP_RESULTS)/oit_top_typ.lib $(TOP_RESULTS)/oit_top_fast.lib $(HANDOFF)/oit_top/
	cp $(RELEASE_DIR)/sdc/*.sdc $(HANDOFF)/constraints/
	cp upf/*.upf $(HANDOFF)/upf/
	cd $(HANDOFF) && find . -type f | sort > MANIFEST

# CHECKS
SLICE_RESULTS := build/oit_slice/results/asap7/oit_slice/base
SLICE_CI := build/oit_slice/results/asap7/oit_slice/ci
.PHONY: ci check-floorplan top-early
ci:
	scripts/ci.sh

top-early: oit_top-ci-synth
	signoff run signoff/oit_top.toml --early build/oit_top/results/asap7/oit_top/ci/1_2_yosys.v -j $(NUM_CORES) \
	  --out build/ci/signoff_top_early

check-floorplan: oit_slice-ci-place
	ODB=$(SLICE_CI)/3_place.odb CONFIG=flow/oit_slice/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on each, then the project's
# own checks: flat timing of the whole block in every mode and corner, flat slew and
# capacitance at the slow and fast corners, and the IR sum.
SIGNOFF_OUT := build/signoff
FLAT_MODES := func slices_off shift
FLAT_CORNERS := slow fast
.PHONY: signoff signoff-slice signoff-top flat-timing ir-sum

signoff-slice: slice
	signoff run signoff/oit_slice.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/oit_slice

# The sign-off configuration must feed the grid at the bumps that the floorplan placed.
TOP_BUMPS := build/oit_top/reports/asap7/oit_top/base/power_sources.toml
.PHONY: power-sources
power-sources: oit_top-base-floorplan
	scripts/power_sources.py $(TOP_BUMPS) signoff/oit_top.toml

signoff-top: top signoff-slice
	$(MAKE) signoff-top-only

# The top's sign-off without the slice's again, for a run that has the slice's report. It
# writes its figures to runs/signoff.csv. Its checks take most of a run's last hour, and
# beside it run only the single-threaded verify and release checks.
SIGNOFF_TOP_CORES ?= 12
.PHONY: signoff-top-only
signoff-top-only: top
	scripts/power_sources.py $(TOP_BUMPS) signoff/oit_top.toml --check
	signoff run signoff/oit_top.toml -j $(SIGNOFF_TOP_CORES) --record --out $(SIGNOFF_OUT)/oit_top

FLAT_ENV = TOP_OUT=$(SIGNOFF_OUT)/oit_top SLICE_OUT=$(SIGNOFF_OUT)/oit_slice \
  TOP_NETLIST=$(TOP_RESULTS)/6_final.v SLICE_NETLIST=$(SLICE_VIEWS_base)/6_final.v
FLAT_STA = sta -no_init -exit scripts/flat_timing.tcl

# The runs are independent: the six of timing side by side, then the two electrical runs
# and the two bad inputs. Old logs go first, so that a run that writes none is missed.
flat-timing:
	rm -rf build/flat build/flat_bad_input.log build/flat_electrical_bad_input.log && mkdir -p build/flat
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  { $(FLAT_ENV) MODE=$(mode) CORNER=$(corner) $(FLAT_STA) > build/flat/$(mode)_$(corner).log 2>&1 || true; } &)) \
	wait
	$(foreach corner,$(FLAT_CORNERS),\
	  { $(FLAT_ENV) MODE=func CORNER=$(corner) EXTRA_SDC=scripts/flat_electrical.tcl $(FLAT_STA) \
	    > build/flat/electrical_$(corner).log 2>&1 || true; } &) \
	{ $(FLAT_ENV) MODE=func CORNER=slow EXTRA_SDC=tests/cases/flat_slow_cells.sdc $(FLAT_STA) \
	  > build/flat_bad_input.log 2>&1 || true; } & \
	{ $(FLAT_ENV) MODE=func CORNER=slow BAD_SDC=tests/cases/flat_tight_slew.sdc EXTRA_SDC=scripts/flat_electrical.tcl \
	  $(FLAT_STA) > build/flat_electrical_bad_input.log 2>&1 || true; } & \
	wait
	grep -h '^FLAT' build/flat/*.log || true
	grep -q '^FLAT FAIL func slow: setup' build/flat_bad_input.log
	grep -q '^FLAT FAIL func slow: electrical' build/flat_electrical_bad_input.log
	! grep -l 'FLAT FAIL' build/flat/*.log
	test "$$(grep -l 'FLAT PASS' build/flat/*.log | wc -l)" -eq 8

ir-sum:
	! scripts/ir_sum.py tests/cases/ir_report_high.json $(SIGNOFF_OUT)/oit_slice/report.json
	scripts/ir_sum.py $(SIGNOFF_OUT)/oit_top/report.json $(SIGNOFF_OUT)/oit_slice/report.json

# The own checks run whatever the sign-off's verdict: in run r01 a failing top sign-off
# stopped them. The slice's sign-off runs beside the top's flow, and the top's beside the
# simulations and release checks; flat timing and the IR sum read the two sign-offs' output,
# and the top's sign-off reads the slice's report, so each waits for them. The exit status
# is a failure if any part failed.
signoff:
	status=0; \
	$(MAKE) slice || status=1; \
	$(MAKE) -k -j2 signoff-slice oit_top-base-views_limit || status=1; \
	$(MAKE) -k -j3 signoff-top-only verify release || status=1; \
	$(MAKE) -k flat-timing ir-sum || status=1; \
	exit $$status

include mk/verify.mk
include mk/release.mk

FORCE:
