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
OIT_SLOTS ?= 4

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
