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
SLICE_RTL := $(call json,designs/oit_slice.json,d["files"])
FLOW_FILES_oit_slice = flow/orfs.sh flow/oit_slice/config.mk $(wildcard flow/scripts/slice_*.tcl) \
  $(wildcard constraints/oit_slice*.sdc)
FLOW_FILES_oit_top = flow/orfs.sh flow/oit_top/config.mk $(wildcard flow/scripts/top_*.tcl) \
  $(wildcard constraints/oit_top*.sdc) $(wildcard upf/*.upf)

# $(1) level, $(2) stage, $(3) stage before, $(4) ORFS targets, $(5) further inputs
define flow_stage
build/hash/$(1)_$(2): $(if $(3),build/stamp/$(1)_$(3)) FORCE
	@HASH_EXTRA="$$(OIT_SLOTS_FLOW)" scripts/hash_inputs.sh $$@ $(if $(3),build/hash/$(1)_$(3)) $$(FLOW_FILES_$(1)) $(5)
build/stamp/$(1)_$(2): build/hash/$(1)_$(2)
	$(foreach target,$(4),flow/orfs.sh $(1) $(target) OIT_SLOTS=$$(OIT_SLOTS_FLOW) &&) true
	mkdir -p $$(@D) && cp $$< $$@
.PHONY: $(1)-$(2)
$(1)-$(2): build/stamp/$(1)_$(2)
endef

OIT_SLOTS_FLOW ?=
$(eval $(call flow_stage,oit_slice,synth,,clean_synth synth,$(SLICE_RTL)))
$(eval $(call flow_stage,oit_slice,floorplan,synth,clean_floorplan do-floorplan))
$(eval $(call flow_stage,oit_slice,place,floorplan,clean_place do-place))

.PHONY: slice-place
slice-place: oit_slice-place

# CHECKS
SLICE_RESULTS := build/oit_slice/results/asap7/oit_slice/base
.PHONY: ci check-floorplan
ci:
	scripts/ci.sh

check-floorplan: oit_slice-place
	ODB=$(SLICE_RESULTS)/3_place.odb CONFIG=flow/oit_slice/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

include mk/verify.mk

FORCE:
