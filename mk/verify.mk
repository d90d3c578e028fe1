# PROJECT CHECKS
# The simulations and layout figures that signoff does not measure. Every script prints a PASS
# or FAIL line per item and exits non-zero on any FAIL, and every check is also run on a bad
# input, on which it must fail.
VERIFY_DIR := build/verify
VERIFY_SLICE_ODB ?= build/r11/build/oit_slice/results/asap7/oit_slice/base/6_final.odb
VERIFY_TOP_ODB ?= build/oit_top/results/asap7/oit_top/base/6_final.odb
VERIFY_OPENROAD := openroad -exit -no_init -threads 1

# must_fail NAME TEXT COMMAND: passes when COMMAND fails and its log holds TEXT
must_fail = if $(3) > $(VERIFY_DIR)/$(1).log 2>&1; then \
    echo "FAIL $(1): passed on its bad input"; exit 1; \
  elif grep -q "$(2)" $(VERIFY_DIR)/$(1).log; then \
    echo "PASS $(1): fails on its bad input with '$(2)'"; \
  else \
    echo "FAIL $(1): failed without '$(2)', see $(VERIFY_DIR)/$(1).log"; exit 1; \
  fi

.PHONY: verify verify-reset verify-isolation verify-scan verify-scan-top verify-scan-top-slices verify-vt \
  verify-utilization verify-channels

verify: verify-reset verify-isolation verify-scan verify-scan-top verify-vt verify-utilization verify-channels

# SIMULATIONS
verify-reset:
	scripts/sim_reset.sh

verify-isolation:
	scripts/sim_isolation.sh

verify-scan:
	scripts/sim_scan.sh slice fault

# The top's chains, from its chain file; the bad input swaps places 10 and 11 of chain 32
VERIFY_TOP_CHAINS ?= $(dir $(VERIFY_TOP_ODB))scan_chains.txt
verify-scan-top:
	mkdir -p $(VERIFY_DIR)
	awk '$$1 == 32 && $$2 == 10 { held = $$0; next } { print } $$1 == 32 && $$2 == 11 { print held }' $(VERIFY_TOP_CHAINS) \
	  | awk '{ $$2 = ($$1 == 32 && ($$2 == 10 || $$2 == 11)) ? 21 - $$2 : $$2; print }' > $(VERIFY_DIR)/top_swapped_chains.txt
	@$(call must_fail,scan_top_fault,ERROR chain 0 place 1[01] ,CHAINS=$(VERIFY_DIR)/top_swapped_chains.txt scripts/sim_scan.sh top)
	scripts/sim_scan.sh top

# The top with the slice netlist in every slice, which adds the slice chains and the clamps in
# reset. Kept out of verify, since its two runs took 56 minutes in run f03. The bad input is a
# copy of the top netlist whose clamp enables load the clamp request alone, as mutant 4 does.
VERIFY_TOP_NETLIST ?= $(dir $(VERIFY_TOP_ODB))6_final.v
VERIFY_SLICE_NETLIST ?= $(dir $(VERIFY_SLICE_ODB))6_final.v
VERIFY_SLICE_CHAINS ?= $(dir $(VERIFY_SLICE_ODB))scan_chains.txt
SCAN_WITH_SLICES = NETLIST=$(VERIFY_TOP_NETLIST) CHAINS=$(VERIFY_TOP_CHAINS) \
  SLICE_NETLIST=$(VERIFY_SLICE_NETLIST) SLICE_CHAINS=$(VERIFY_SLICE_CHAINS)

verify-scan-top-slices:
	mkdir -p $(VERIFY_DIR)
	@$(call must_fail,scan_clamp_fault,ERROR clamped scan_out,$(SCAN_WITH_SLICES) scripts/sim_scan.sh clamp_fault)
	$(SCAN_WITH_SLICES) scripts/sim_scan.sh top

# LAYOUT FIGURES
verify-vt:
	mkdir -p $(VERIFY_DIR)
	ODB=$(VERIFY_SLICE_ODB) BAD_ODB=$(VERIFY_DIR)/slice_all_slvt.odb FAULT=vt \
	  $(VERIFY_OPENROAD) scripts/fault_layout.tcl > $(VERIFY_DIR)/slice_all_slvt.log
	@$(call must_fail,vt_fault,FAIL slvt_share,ODB=$(VERIFY_DIR)/slice_all_slvt.odb $(VERIFY_OPENROAD) scripts/check_vt.tcl)
	ODB=$(VERIFY_SLICE_ODB) $(VERIFY_OPENROAD) scripts/check_vt.tcl
	ODB=$(VERIFY_TOP_ODB) $(VERIFY_OPENROAD) scripts/check_vt.tcl

verify-utilization:
	mkdir -p $(VERIFY_DIR)
	ODB=$(VERIFY_SLICE_ODB) BAD_ODB=$(VERIFY_DIR)/slice_half_cells.odb FAULT=utilization \
	  $(VERIFY_OPENROAD) scripts/fault_layout.tcl > $(VERIFY_DIR)/slice_half_cells.log
	@$(call must_fail,utilization_fault,FAIL slice_utilization,ODB=$(VERIFY_DIR)/slice_half_cells.odb $(VERIFY_OPENROAD) scripts/check_utilization.tcl)
	ODB=$(VERIFY_SLICE_ODB) $(VERIFY_OPENROAD) scripts/check_utilization.tcl

verify-channels:
	mkdir -p $(VERIFY_DIR)
	ODB=$(VERIFY_TOP_ODB) BAD_ODB=$(VERIFY_DIR)/top_moved_slice.odb FAULT=channel \
	  $(VERIFY_OPENROAD) scripts/fault_layout.tcl > $(VERIFY_DIR)/top_moved_slice.log
	@$(call must_fail,channel_fault,FAIL channel u_slice_0 west,ODB=$(VERIFY_DIR)/top_moved_slice.odb $(VERIFY_OPENROAD) scripts/check_channels.tcl)
	ODB=$(VERIFY_TOP_ODB) $(VERIFY_OPENROAD) scripts/check_channels.tcl

# MUTANT 4 PROBE
# Kept out of verify, since the default 20 seeds of 500,000 cycles take a few minutes.
PROBE_SEEDS ?= 20
PROBE_CYCLES ?= 500000

# The bad input is slice 5's clamp enable stuck at 0, which seed 1 shows at the resolve port.
.PHONY: probe-mutant4 probe-mutant4-fault
probe-mutant4-fault:
	mkdir -p $(VERIFY_DIR)
	@$(call must_fail,probe_mutant4_fault,FAIL port_compare,scripts/probe_mutant4.sh --seeds 1 --cycles 500000 \
	  --patch tests/cases/slice_clamp_enable_stuck.patch)

probe-mutant4: probe-mutant4-fault
	scripts/probe_mutant4.sh --seeds $(PROBE_SEEDS) --cycles $(PROBE_CYCLES)
