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
# The variant "base" is the top (below); "ci" is the landing checks' own copy through
# placement.
SLICE_RTL := $(call json,designs/oit_slice.json,d["files"])
TOP_RTL := $(filter-out $(SLICE_RTL),$(RTL_FILES)) rtl/oit_pkg.sv
TOP_LATE_SCRIPTS := flow/scripts/top_grt_slew.tcl flow/scripts/top_eco.tcl flow/scripts/top_abstract.tcl \
  flow/scripts/top_function_eco.tcl flow/scripts/top_function_eco_repair.tcl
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
THREADS_ci :=

SLICE_VIEWS_ci := $(CURDIR)/build/oit_slice/results/asap7/oit_slice/ci

# THE LANDING CHECKS' OWN COPY
# The slice through placement from the sources of this commit, and the top's synthesis on it
$(foreach variant,ci,$(eval $(call flow_stage,oit_slice,$(variant),synth,,clean_synth synth,$(SLICE_RTL),$(THREADS_$(variant)))))
$(foreach variant,ci,$(eval $(call flow_stage,oit_slice,$(variant),floorplan,synth,clean_floorplan do-floorplan,,$(THREADS_$(variant)))))
$(foreach variant,ci,$(eval $(call flow_stage,oit_slice,$(variant),place,floorplan,clean_place do-place,,$(THREADS_$(variant)))))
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
# $(1) level, $(2) variant, $(3) the stages that write the views, $(4) the views' folder,
# $(5) their corners, $(6) the forms beside each corner's single view (_early _late)
define view_limit_stage
build/hash/$(1)_$(2)_views_limit: $(foreach stage,$(3),build/stamp/$(1)_$(2)_$(stage)) FORCE
	@HASH_EXTRA="$(VIEW_SLEW_PS) $(VIEW_SUPPLIES)" scripts/hash_inputs.sh $$@ $(foreach stage,$(3),build/hash/$(1)_$(2)_$(stage)) $(VIEW_SLEW_SCRIPT)
build/stamp/$(1)_$(2)_views_limit: build/hash/$(1)_$(2)_views_limit
	python3 $(VIEW_SLEW_SCRIPT) $(VIEW_SLEW_PS) $(VIEW_SUPPLIES) $(foreach corner,$(5),$(foreach form,_ $(6),$(4)/$(1)_$(corner)$(form:_=).lib))
	mkdir -p $$(@D) && cp $$< $$@
.PHONY: $(1)-$(2)-views_limit
$(1)-$(2)-views_limit: build/stamp/$(1)_$(2)_views_limit
endef
$(eval $(call view_limit_stage,oit_slice,ci,views_fast,$(SLICE_VIEWS_ci),slow fast,))

# top, on the slice views of the same variant
$(foreach variant,ci,$(eval $(call flow_stage,oit_top,$(variant),synth,,clean_synth synth,$(TOP_RTL) build/hash/oit_slice_$(variant)_views_limit,SLICE_VIEWS=$(SLICE_VIEWS_$(variant)))))
build/hash/oit_top_ci_synth: build/stamp/oit_slice_ci_views_limit

# RELEASE 1.1, FROM ITS OWN SOURCES
# The slice has not changed since release 1.1, so its layout is release 1.1's. Release 1.1's
# sources are taken from the repository's history at its commit into build/r11/src, whose
# own build folder is build/r11/build, and its make builds the slice there as at that commit.
RELEASE_1_1 := c02b932e4008c5d071d8916108086e36f8ab2a6a
R11 := build/r11
R11_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(R11)/src
SLICE_RESULTS := $(R11)/build/oit_slice/results/asap7/oit_slice/base
SLICE_VIEWS_r11 := $(CURDIR)/$(SLICE_RESULTS)

build/hash/r11_source: FORCE
	@HASH_EXTRA="$(RELEASE_1_1)" scripts/hash_inputs.sh $@
build/stamp/r11_source: build/hash/r11_source
	rm -rf $(R11)/src && mkdir -p $(R11)/src $(R11)/build
	git archive $(RELEASE_1_1) | tar -x -C $(R11)/src
	ln -s ../build $(R11)/src/build
	mkdir -p $(@D) && cp $< $@

# Release 1.1's make redoes only what changed in its own build; its stages' hashes stand
# for its results.
.PHONY: r11-slice
r11-slice: build/stamp/r11_source
	$(R11_MAKE) slice

# Release 1.1's make signoff, in its own sources and build
.PHONY: signoff-1.1
signoff-1.1: build/stamp/r11_source
	$(R11_MAKE) signoff

# Release 1.2's make signoff, in its own sources (commit abad5ea) and build under build/r12,
# where it builds release 1.1 again in its own build/r11 and then the ECO
RELEASE_1_2 := abad5ea6b4e0fe943901d7ee456653e8d3ba3fe2
R12 := build/r12
.PHONY: signoff-1.2
signoff-1.2:
	rm -rf $(R12)/src && mkdir -p $(R12)/src $(R12)/build
	git archive $(RELEASE_1_2) | tar -x -C $(R12)/src
	ln -s ../build $(R12)/src/build
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(R12)/src signoff

# THE TOP
# The top is built from this commit's sources on release 1.1's slice, whose views every
# layout stage reads. The functional ECO of release 1.2 (eco/, top_function_eco.tcl and
# top_function_eco_repair.tcl) is no part of this build; make signoff-1.2 runs it.
TOP_RESULTS := build/oit_top/results/asap7/oit_top/base
$(eval $(call flow_stage,oit_top,base,synth,,clean_synth synth,$(TOP_RTL) build/hash/r11_slice,SLICE_VIEWS=$(SLICE_VIEWS_r11)))
build/hash/oit_top_base_synth: build/hash/r11_slice
$(eval $(call flow_stage,oit_top,base,floorplan,synth,clean_floorplan do-floorplan,,SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,place,floorplan,clean_place do-place,,SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,cts,place,clean_cts do-cts,,SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))
# Global route is a stage of its own, so that it is judged, and detailed routing restarted,
# without repeating the other.
# The global route ends with its own slew step, which makes the drivers of nets that its
# incremental reroutes took on detours stronger (top_grt_slew.tcl).
$(eval $(call flow_stage,oit_top,base,grt,cts,clean_route do-grt,flow/scripts/top_grt_slew.tcl,SLICE_VIEWS=$(SLICE_VIEWS_r11) \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/top_grt_slew.tcl $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))
# The top's ECO repairs on extracted parasitics, on the routed database: cells on failing
# paths and slew drivers go to the faster threshold of the same outline, and only where
# that is not enough does a driver grow or a net get a buffer, after which the touched
# nets and those that the route stage left with violations are routed again in their
# guides (top_eco.tcl). It writes the database that the finish stage reads.
TOP_ECO_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
$(eval $(call flow_stage,oit_top,base,eco,route,run,flow/scripts/top_eco.tcl scripts/flat_timing.tcl,$(TOP_ECO_SCRIPT) SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))
$(eval $(call flow_stage,oit_top,base,finish,eco,clean_finish do-finish do-gds,,SLICE_VIEWS=$(SLICE_VIEWS_r11) $(TOP_THREADS)))

# THE VIEWS
# Both levels' Liberty views: checks and clock-to-output over the clock's slew at clk as
# well, and an early and a late view per corner beside the single one. The slice's views
# are written from release 1.1's routed slice into a folder of their own, one corner a
# session, with its abstract copied beside them; the top's from the routed top on them.
# No layout stage reads them.
VIEW_CLOCK_SLEWS := 5,20,40,80,160,280
SLICE_VIEWS_r13 := $(CURDIR)/build/oit_slice/results/asap7/oit_slice/views
build/hash/r11_slice: r11-slice
	@scripts/hash_inputs.sh $@ $(R11)/build/hash/oit_slice_base_views_limit
SLICE_VIEWS_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl SLICE_START=$(CURDIR)/$(SLICE_RESULTS) \
  VIEW_CLOCK_SLEWS=$(VIEW_CLOCK_SLEWS) NUM_CORES=8
SLICE_VIEWS_INPUTS := build/hash/r11_slice flow/scripts/slice_abstract.tcl flow/scripts/view_arcs.tcl flow/scripts/view_arcs.py
$(foreach corner,slow fast typ,$(eval $(call flow_stage,oit_slice,views,views_$(corner),,run,$(SLICE_VIEWS_INPUTS),$(SLICE_VIEWS_SCRIPT) CORNERS=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner))))
$(foreach corner,slow fast typ,$(eval build/hash/oit_slice_views_views_$(corner): build/hash/r11_slice))
$(eval $(call view_limit_stage,oit_slice,views,views_slow views_fast views_typ,$(SLICE_VIEWS_r13),slow fast typ,_early _late))
build/stamp/oit_slice_views_abstract: build/stamp/oit_slice_views_views_limit
	cp $(SLICE_RESULTS)/oit_slice.lef $(SLICE_VIEWS_r13)/oit_slice.lef
	touch $@
.PHONY: slice-views
slice-views: build/stamp/oit_slice_views_abstract

# The block's own views for chip integration, one corner per session as for the slice
TOP_VIEWS_SCRIPT = RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl SLICE_VIEWS=$(SLICE_VIEWS_r13) \
  VIEW_CLOCK_SLEWS=$(VIEW_CLOCK_SLEWS) $(TOP_THREADS)
# The corners run one after another: each ORFS start rewrites the top's copy of the slice
# abstract (flow/oit_top/config.mk), and three at once overwrote each other's copy.
$(eval $(call flow_stage,oit_top,base,views,finish,run,flow/scripts/top_abstract.tcl flow/scripts/view_arcs.tcl flow/scripts/view_arcs.py build/hash/oit_slice_views_views_limit,$(TOP_VIEWS_SCRIPT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow))
build/hash/oit_top_base_views: build/stamp/oit_slice_views_abstract
$(eval $(call flow_stage,oit_top,base,views_fast,views,run,,$(TOP_VIEWS_SCRIPT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast))
$(eval $(call flow_stage,oit_top,base,views_typ,views_fast,run,,$(TOP_VIEWS_SCRIPT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ))
$(eval $(call view_limit_stage,oit_top,base,views_typ,$(CURDIR)/$(TOP_RESULTS),slow fast typ,_early _late))

.PHONY: slice-place slice top
slice-place: oit_slice-ci-place
# The slice is release 1.1's; the top is built from this commit.
slice: r11-slice
top: oit_top-base-finish

# HAND-OFF VIEWS
# Each level's GDS, netlist, parasitics and abstract, the constraints of every mode and the
# power intent, gathered from the routed levels.
HANDOFF := build/handoff
.PHONY: handoff
VIEW_FILES = $(foreach corner,slow typ fast,$(foreach form,_ _early _late,$(1)/$(2)_$(corner)$(form:_=).lib))
handoff: slice slice-views oit_top-base-views_limit release-sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/oit_slice $(HANDOFF)/oit_top $(HANDOFF)/constraints $(HANDOFF)/upf
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
	  $(SLICE_RESULTS)/oit_slice.lef $(call VIEW_FILES,$(SLICE_VIEWS_r13),oit_slice) $(HANDOFF)/oit_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/oit_top.lef \
	  $(call VIEW_FILES,$(TOP_RESULTS),oit_top) $(HANDOFF)/oit_top/
	cp $(RELEASE_DIR)/sdc/*.sdc $(HANDOFF)/constraints/
	cp upf/*.upf $(HANDOFF)/upf/
	cd $(HANDOFF) && find . -type f | sort > MANIFEST

# CHECKS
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
signoff-top-only: top slice-views
	scripts/power_sources.py $(TOP_BUMPS) signoff/oit_top.toml --check
	signoff run signoff/oit_top.toml -j $(SIGNOFF_TOP_CORES) --record --out $(SIGNOFF_OUT)/oit_top

FLAT_ENV = TOP_OUT=$(SIGNOFF_OUT)/oit_top SLICE_OUT=$(SIGNOFF_OUT)/oit_slice \
  TOP_NETLIST=$(TOP_RESULTS)/6_final.v SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v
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

# The edges that the top's layout gives the slice's pins, which the slice's view comparison
# reads from views/oit_slice_top_edges.txt, gathered again in the functional and shift modes
# (the data pins from flat timing, the clock pin from the top's timing on the slice's view)
# and compared with that file. The bad input is a copy with one edge changed. make
# slice-pin-edges writes the file from the same sessions.
EDGE_MODES := func shift
SLICE_EDGES_FILE := views/oit_slice_top_edges.txt
.PHONY: flat-edges flat-edge-sessions slice-pin-edges
flat-edge-sessions:
	rm -rf build/flat_edges && mkdir -p build/flat_edges
	$(foreach level,flat top,$(foreach mode,$(EDGE_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  { $(FLAT_ENV) LEVEL=$(level) MODE=$(mode) CORNER=$(corner) SLICE_LIB=$(SLICE_VIEWS_r13)/oit_slice_$(corner).lib \
	    sta -no_init -exit scripts/slice_pin_edges.tcl > build/flat_edges/$(level)_$(mode)_$(corner).log 2>&1 || true; } &))) \
	wait
flat-edges: flat-edge-sessions
	sed 's/^pin slow scan_in\[2\] .*/pin slow scan_in[2] 100.00 100.00/' $(SLICE_EDGES_FILE) > build/flat_edges_bad_input.txt
	! scripts/slice_pin_edges.py --check build/flat_edges_bad_input.txt build/flat_edges/*.log
	scripts/slice_pin_edges.py --check $(SLICE_EDGES_FILE) build/flat_edges/*.log
slice-pin-edges: flat-edge-sessions
	scripts/slice_pin_edges.py $(SLICE_EDGES_FILE) build/flat_edges/*.log

# The worst setup and hold paths through a slice pin in the top's timing on release 1.1's
# slice views (as in release 1.2) and on release 1.3's, by mode and corner, for the record.
PIN_PATH_CORNERS := slow typ fast
.PHONY: slice-pin-paths
slice-pin-paths:
	rm -rf build/slice_pin_paths && mkdir -p build/slice_pin_paths
	$(foreach views,r11 r13,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(PIN_PATH_CORNERS),\
	  { TOP_OUT=$(SIGNOFF_OUT)/oit_top TOP_NETLIST=$(TOP_RESULTS)/6_final.v MODE=$(mode) CORNER=$(corner) \
	    SLICE_LIB=$(SLICE_VIEWS_$(views))/oit_slice_$(corner).lib sta -no_init -exit scripts/slice_pin_paths.tcl \
	    > build/slice_pin_paths/$(views)_$(mode)_$(corner).log 2>&1 || true; } &))) \
	wait
	for views in r11 r13; do for log in build/slice_pin_paths/$${views}_*.log; do \
	  grep -q '^PATHS [a-z_]* [a-z]* hold' $$log || { echo "no paths in $$log"; tail -n 3 $$log; exit 1; }; \
	  sed -n "s/^PATHS /$$views /p" $$log; done; done

# This build's layout against another build of the same layout (REF, a build folder), as a
# release that keeps its layout is recorded. The bad input is REF with one line added to
# the ECO'd top's DEF, which the comparison must find.
.PHONY: compare-layouts
compare-layouts:
	test -n "$(REF)" && test -d "$(REF)"
	rm -rf build/compare_bad && mkdir -p build/compare_bad
	for folder in r11 oit_top; do cp -rs "$$(realpath $(REF))/$$folder" build/compare_bad/; done
	rm build/compare_bad/$(patsubst build/%,%,$(TOP_RESULTS))/6_final.def
	sed '1a # changed' $(REF)/$(patsubst build/%,%,$(TOP_RESULTS))/6_final.def \
	  > build/compare_bad/$(patsubst build/%,%,$(TOP_RESULTS))/6_final.def
	! scripts/compare_layouts.sh build build/compare_bad > build/compare_bad.log 2>&1
	grep -q 'base/6_final.def .*DIFFERENT' build/compare_bad.log
	scripts/compare_layouts.sh build $(REF)

ir-sum:
	! scripts/ir_sum.py tests/cases/ir_report_high.json $(SIGNOFF_OUT)/oit_slice/report.json
	scripts/ir_sum.py $(SIGNOFF_OUT)/oit_top/report.json $(SIGNOFF_OUT)/oit_slice/report.json

# The own checks run whatever the sign-off's verdict: in run r01 a failing top sign-off
# stopped them. The slice's sign-off and release 1.3's slice views run beside the top's
# flow, and the top's sign-off beside the top's views, the simulations and the release
# checks, which wait for the views. Flat timing, the slice pins' edges and the IR sum read
# the two sign-offs' output, and the top's sign-off reads the slice's report, so each
# waits for them. The exit status is a failure if any part failed.
signoff:
	status=0; \
	$(MAKE) slice || status=1; \
	$(MAKE) -k -j3 signoff-slice slice-views top || status=1; \
	$(MAKE) -k -j4 signoff-top-only oit_top-base-views_limit verify release || status=1; \
	$(MAKE) -k flat-timing flat-edges ir-sum || status=1; \
	exit $$status

include mk/verify.mk
include mk/release.mk

FORCE:
