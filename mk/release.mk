# RELEASE CHECKS
# The isolation, constraints and views of the routed levels, as they are handed to chip
# integration. Every check is also run on a bad input, on which it must fail.
RELEASE_DIR ?= build/release
RELEASE_TOP ?= build/oit_top/results/asap7/oit_top/base
RELEASE_SLICE ?= build/r11/build/oit_slice/results/asap7/oit_slice/base
RELEASE_SLICE_VIEWS ?= build/oit_slice/results/asap7/oit_slice/views
RELEASE_FORMS := _ _early _late
RELEASE_OPENROAD := openroad -exit -no_init -threads 1
RELEASE_STA := sta -no_init -exit -threads 1
RELEASE_TOP_MODES := func slices_off shift
RELEASE_SLICE_MODES := func shift
RELEASE_CORNER ?= slow
RELEASE_FAULTS := $(RELEASE_DIR)/faults

# release_must_fail NAME TEXT COMMAND: passes when COMMAND fails and its log holds TEXT
release_must_fail = if $(3) > $(RELEASE_FAULTS)/$(1).log 2>&1; then \
    echo "FAIL $(1): passed on its bad input"; exit 1; \
  elif grep -q "$(2)" $(RELEASE_FAULTS)/$(1).log; then \
    echo "PASS $(1): fails on its bad input with '$(2)'"; \
  else \
    echo "FAIL $(1): failed without '$(2)', see $(RELEASE_FAULTS)/$(1).log"; exit 1; \
  fi

.PHONY: release release-isolation-sim release-isolation-db release-sdc release-views release-slice-arcs release-top-arcs
release: release-isolation-sim release-isolation-db release-sdc release-views release-slice-arcs release-top-arcs

# ISOLATION
# Four-state simulation of both final netlists through a power-down and power-up, and of a
# copy of the top with one clamp made a buffer
release-isolation-sim:
	mkdir -p $(RELEASE_FAULTS)
	WORK=$(RELEASE_DIR)/isolation_gates TOP_NETLIST=$(RELEASE_TOP)/6_final.v SLICE_NETLIST=$(RELEASE_SLICE)/6_final.v \
	  FAULT_NETLIST=$(RELEASE_FAULTS)/oit_top_unclamped.v scripts/sim_isolation_gates.sh

# Every slice output of the routed top drives only clamps. The bad input lacks one clamp of
# slice 0, which the check must name.
release-isolation-db:
	mkdir -p $(RELEASE_FAULTS)
	ODB=$(RELEASE_TOP)/6_final.odb BAD_ODB=$(RELEASE_FAULTS)/oit_top_unclamped.odb \
	  $(RELEASE_OPENROAD) scripts/fault_isolation.tcl > $(RELEASE_FAULTS)/oit_top_unclamped.log
	@$(call release_must_fail,isolation_db_fault,^UNCLAMPED u_slice_0/,ODB=$(RELEASE_FAULTS)/oit_top_unclamped.odb $(RELEASE_OPENROAD) scripts/check_isolation.tcl)
	ODB=$(RELEASE_TOP)/6_final.odb $(RELEASE_OPENROAD) scripts/check_isolation.tcl

# STAND-ALONE CONSTRAINTS
# Each mode of each level is written from an OpenSTA session on the final netlist and
# parasitics, then read back alone in a new session, where its figures must equal the
# original's. The bad input is the top's functional SDC with a pin that does not exist.
# sdc_mode LEVEL MODE NETLIST SPEF: write and read back one mode
define sdc_mode
	env STEP=write LEVEL=$(1) MODE=$(2) CORNER=$(RELEASE_CORNER) NETLIST=$(3) SPEF=$(4) SDC=constraints/$(1)_$(2).sdc \
	  OUT=$(RELEASE_DIR)/sdc/$(1)_$(2).sdc FIGURES=$(RELEASE_DIR)/sdc/$(1)_$(2).figures SLICE_VIEWS=$(RELEASE_SLICE_VIEWS) \
	  FLOW_HOME=$(FLOW_HOME) $(RELEASE_STA) scripts/handoff_sdc.tcl > $(RELEASE_DIR)/sdc/$(1)_$(2)_write.log 2>&1 \
	  || { grep '^SDC FAIL' $(RELEASE_DIR)/sdc/$(1)_$(2)_write.log || tail -n 5 $(RELEASE_DIR)/sdc/$(1)_$(2)_write.log; exit 1; }
	env STEP=check LEVEL=$(1) MODE=$(2) CORNER=$(RELEASE_CORNER) NETLIST=$(3) SPEF=$(4) SDC=$(RELEASE_DIR)/sdc/$(1)_$(2).sdc \
	  FIGURES=$(RELEASE_DIR)/sdc/$(1)_$(2).figures SLICE_VIEWS=$(RELEASE_SLICE_VIEWS) \
	  FLOW_HOME=$(FLOW_HOME) $(RELEASE_STA) scripts/handoff_sdc.tcl > $(RELEASE_DIR)/sdc/$(1)_$(2)_check.log 2>&1 \
	  || { grep -E '^(SDC FAIL|DIFFERENT)' $(RELEASE_DIR)/sdc/$(1)_$(2)_check.log || tail -n 5 $(RELEASE_DIR)/sdc/$(1)_$(2)_check.log; exit 1; }
	grep -h '^SDC PASS' $(RELEASE_DIR)/sdc/$(1)_$(2)_check.log

endef

release-sdc: slice-views
	mkdir -p $(RELEASE_DIR)/sdc $(RELEASE_FAULTS)
	$(foreach mode,$(RELEASE_TOP_MODES),$(call sdc_mode,oit_top,$(mode),$(RELEASE_TOP)/6_final.v,$(RELEASE_TOP)/6_final.spef))
	$(foreach mode,$(RELEASE_SLICE_MODES),$(call sdc_mode,oit_slice,$(mode),$(RELEASE_SLICE)/6_final.v,$(RELEASE_SLICE)/6_final.spef))
	{ cat $(RELEASE_DIR)/sdc/oit_top_func.sdc; echo 'set_case_analysis 0 [get_pins {u_power_ctrl/no_such_register/QN}]'; } \
	  > $(RELEASE_FAULTS)/oit_top_func_missing_pin.sdc
	@$(call release_must_fail,sdc_fault,not found,env STEP=check LEVEL=oit_top MODE=func CORNER=$(RELEASE_CORNER) \
	  NETLIST=$(RELEASE_TOP)/6_final.v SPEF=$(RELEASE_TOP)/6_final.spef SDC=$(RELEASE_FAULTS)/oit_top_func_missing_pin.sdc \
	  FIGURES=$(RELEASE_DIR)/sdc/oit_top_func.figures SLICE_VIEWS=$(RELEASE_SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(RELEASE_STA) scripts/handoff_sdc.tcl)

# VIEWS
# The abstract and the Liberty of each level against its final database, the slew limit on
# every signal input of each Liberty view, and each view read alone by OpenSTA without an
# error or warning. The bad inputs are a slice abstract with one pin moved to another layer,
# a slice Liberty with one output turned into an input, one with the slew limit of
# quad_valid taken out, and one cut short.
# The top's views come from their own stage, which the top's flow does not run: in run r01
# this check found no abstract of the top.
release-views: slice-views oit_top-base-views_limit
	mkdir -p $(RELEASE_DIR)/views $(RELEASE_FAULTS)
	ODB=$(RELEASE_SLICE)/6_final.odb LEF=$(RELEASE_SLICE_VIEWS)/oit_slice.lef INPUT_SLEW=$(VIEW_SLEW_PS) \
	  LIBERTY="$(call VIEW_FILES,$(RELEASE_SLICE_VIEWS),oit_slice)" \
	  $(RELEASE_OPENROAD) scripts/check_views.tcl > $(RELEASE_DIR)/views/oit_slice.log 2>&1 \
	  || { grep -E '^(FAIL|VIEWS)' $(RELEASE_DIR)/views/oit_slice.log; exit 1; }
	grep '^VIEWS' $(RELEASE_DIR)/views/oit_slice.log
	ODB=$(RELEASE_TOP)/6_final.odb LEF=$(RELEASE_TOP)/oit_top.lef INPUT_SLEW=$(VIEW_SLEW_PS) \
	  LIBERTY="$(call VIEW_FILES,$(RELEASE_TOP),oit_top)" \
	  $(RELEASE_OPENROAD) scripts/check_views.tcl > $(RELEASE_DIR)/views/oit_top.log 2>&1 \
	  || { grep -E '^(FAIL|VIEWS)' $(RELEASE_DIR)/views/oit_top.log; exit 1; }
	grep '^VIEWS' $(RELEASE_DIR)/views/oit_top.log
	for view in $(call VIEW_FILES,$(RELEASE_SLICE_VIEWS),oit_slice) $(call VIEW_FILES,$(RELEASE_TOP),oit_top); do \
	  log=$(RELEASE_DIR)/views/read_$$(basename $$view .lib).log; \
	  LIBERTY=$$view $(RELEASE_STA) scripts/read_view.tcl > $$log 2>&1 || { grep '^READ' $$log || tail -n 3 $$log; exit 1; }; \
	  grep '^READ' $$log; \
	done
	head -c 200000 $(RELEASE_SLICE_VIEWS)/oit_slice_slow.lib > $(RELEASE_FAULTS)/oit_slice_cut.lib
	@$(call release_must_fail,views_read_fault,READ FAIL oit_slice_cut.lib,LIBERTY=$(RELEASE_FAULTS)/oit_slice_cut.lib \
	  $(RELEASE_STA) scripts/read_view.tcl)
	awk '/^  PIN cull_mask\[0\]$$/ { pin = 1 } pin && /LAYER M5/ { sub(/M5/, "M4"); pin = 0 } { print }' \
	  $(RELEASE_SLICE)/oit_slice.lef > $(RELEASE_FAULTS)/oit_slice_moved_pin.lef
	sed '/pin("cull_mask\[0\]")/,/direction/ s/direction : output/direction : input/' \
	  $(RELEASE_SLICE_VIEWS)/oit_slice_slow.lib > $(RELEASE_FAULTS)/oit_slice_turned_pin.lib
	@$(call release_must_fail,views_lef_fault,FAIL abstract: pin cull_mask\[0\] shapes,ODB=$(RELEASE_SLICE)/6_final.odb \
	  LEF=$(RELEASE_FAULTS)/oit_slice_moved_pin.lef LIBERTY=$(RELEASE_SLICE_VIEWS)/oit_slice_slow.lib INPUT_SLEW=$(VIEW_SLEW_PS) \
	  $(RELEASE_OPENROAD) scripts/check_views.tcl)
	@$(call release_must_fail,views_liberty_fault,FAIL oit_slice_turned_pin.lib: pin cull_mask\[0\] is input,ODB=$(RELEASE_SLICE)/6_final.odb \
	  LEF=$(RELEASE_SLICE)/oit_slice.lef LIBERTY=$(RELEASE_FAULTS)/oit_slice_turned_pin.lib INPUT_SLEW=$(VIEW_SLEW_PS) \
	  $(RELEASE_OPENROAD) scripts/check_views.tcl)
	sed '/pin("quad_valid")/,/max_transition/ { /max_transition/d }' \
	  $(RELEASE_SLICE_VIEWS)/oit_slice_slow.lib > $(RELEASE_FAULTS)/oit_slice_unlimited_pin.lib
	@$(call release_must_fail,views_slew_fault,FAIL oit_slice_unlimited_pin.lib: input pin quad_valid has no slew limit,ODB=$(RELEASE_SLICE)/6_final.odb \
	  LEF=$(RELEASE_SLICE)/oit_slice.lef LIBERTY=$(RELEASE_FAULTS)/oit_slice_unlimited_pin.lib INPUT_SLEW=$(VIEW_SLEW_PS) \
	  $(RELEASE_OPENROAD) scripts/check_views.tcl)

# Clock-to-output, setup and hold of every slice port in the Liberty views against flat timing
# of the slice netlist and parasitics, with the constraints' derates in both, at SS and FF,
# in both forms (the single view, and the early and late views read with -min and -max), with
# three sets of edges at the ports: a BUFx4 and an ideal clock edge, the edges that the top's
# layout gives each pin (views/oit_slice_top_edges.txt), and the views' 280 ps slew limit at
# the top's clock edge. The bad inputs are the SS view with the clock-to-output of
# cull_mask[0] 50 ps late, which must top the list, and release 1.1's SS view, written at an
# ideal clock edge only, which must fail at the top's edges.
RELEASE_ARCS_TOLERANCE ?= 5
RELEASE_SLICE_ARCS_CORNERS := slow fast
RELEASE_SLICE_DRIVES := bufx4 top limit
SLICE_EDGES := views/oit_slice_top_edges.txt
# release_arcs SESSION CORNER DRIVE VIEWS: VIEWS is LIBERTY=... or LIBERTY_EARLY=... LIBERTY_LATE=...
release_arcs = env SESSION=$(1) CORNER=$(2) DRIVE=$(3) EDGES=$(SLICE_EDGES) NETLIST=$(RELEASE_SLICE)/6_final.v \
  SPEF=$(RELEASE_SLICE)/6_final.spef $(4) FIGURES=$(RELEASE_DIR)/views/slice_arcs_$(2)-$(3).figures \
  TOLERANCE_PS=$(RELEASE_ARCS_TOLERANCE) FLOW_HOME=$(FLOW_HOME) $(RELEASE_STA) scripts/check_slice_arcs.tcl
release-slice-arcs: slice-views
	mkdir -p $(RELEASE_DIR)/views $(RELEASE_FAULTS)
	for corner in $(RELEASE_SLICE_ARCS_CORNERS); do for drive in $(RELEASE_SLICE_DRIVES); do \
	  $(call release_arcs,flat,$$corner,$$drive,) > $(RELEASE_DIR)/views/slice_arcs_flat_$${corner}_$$drive.log 2>&1 & \
	done; done; wait
	for corner in $(RELEASE_SLICE_ARCS_CORNERS); do for drive in $(RELEASE_SLICE_DRIVES); do \
	  log=$(RELEASE_DIR)/views/slice_arcs_flat_$${corner}_$$drive.log; \
	  grep '^ARCS flat' $$log || { tail -n 5 $$log; exit 1; }; \
	done; done
	awk -f tests/cases/late_output.awk \
	  $(RELEASE_SLICE_VIEWS)/oit_slice_slow.lib > $(RELEASE_FAULTS)/oit_slice_late_output.lib
	@$(call release_must_fail,slice_arcs_fault,^cull_mask\[0\]:max  *[-0-9.]*  *[-0-9.]*  *[45][0-9]\.,$(call release_arcs,view,slow,bufx4,LIBERTY=$(RELEASE_FAULTS)/oit_slice_late_output.lib))
	@$(call release_must_fail,slice_arcs_clock_fault,^ARCS FAIL view slow,$(call release_arcs,view,slow,top,LIBERTY=$(RELEASE_SLICE)/oit_slice_slow.lib))
	status=0; \
	for corner in $(RELEASE_SLICE_ARCS_CORNERS); do for drive in $(RELEASE_SLICE_DRIVES); do \
	  for form in single early_late; do \
	    case $$form in single) views="LIBERTY=$(RELEASE_SLICE_VIEWS)/oit_slice_$$corner.lib";; \
	      *) views="LIBERTY_EARLY=$(RELEASE_SLICE_VIEWS)/oit_slice_$${corner}_early.lib LIBERTY_LATE=$(RELEASE_SLICE_VIEWS)/oit_slice_$${corner}_late.lib";; esac; \
	    log=$(RELEASE_DIR)/views/slice_arcs_view_$${corner}_$${drive}_$$form.log; \
	    $(call release_arcs,view,$$corner,$$drive,$$views) > $$log 2>&1 || status=1; \
	    echo "$$form: $$(grep -E '^ARCS (slow|fast)' $$log || tail -n 1 $$log)"; \
	  done; \
	done; done; \
	exit $$status

# The same comparison for the top, at SS and FF, each corner in its own sessions and in both
# forms: the top's Liberty views against flat timing of the top netlist and parasitics with
# every slice copy on the slice's own netlist and parasitics, at an ideal clock edge and at
# a 40 ps one. It adds each path from an input straight to an output. The bad input is the SS
# view with the clock-to-output of cull_mask[0] 50 ps late, which must be listed with that
# difference.
RELEASE_TOP_ARCS_CORNERS := slow fast
RELEASE_TOP_CLOCK_EDGES := ideal 40
release_top_arcs = env SESSION=$(1) CORNER=$(2) CLOCK_SLEW=$(if $(filter ideal,$(4)),,$(4)) \
  NETLIST=$(RELEASE_TOP)/6_final.v SPEF=$(RELEASE_TOP)/6_final.spef \
  SLICE_NETLIST=$(RELEASE_SLICE)/6_final.v SLICE_SPEF=$(RELEASE_SLICE)/6_final.spef $(3) \
  FIGURES=$(RELEASE_DIR)/views/top_arcs_$(2)_$(4).figures TOLERANCE_PS=$(RELEASE_ARCS_TOLERANCE) \
  FLOW_HOME=$(FLOW_HOME) $(RELEASE_STA) scripts/check_top_arcs.tcl

release-top-arcs: oit_top-base-views_limit
	mkdir -p $(RELEASE_DIR)/views $(RELEASE_FAULTS)
	for corner in $(RELEASE_TOP_ARCS_CORNERS); do for edge in $(RELEASE_TOP_CLOCK_EDGES); do \
	  env SESSION=flat CORNER=$$corner CLOCK_SLEW=$$( [ $$edge = ideal ] || echo $$edge ) \
	    NETLIST=$(RELEASE_TOP)/6_final.v SPEF=$(RELEASE_TOP)/6_final.spef \
	    SLICE_NETLIST=$(RELEASE_SLICE)/6_final.v SLICE_SPEF=$(RELEASE_SLICE)/6_final.spef \
	    FIGURES=$(RELEASE_DIR)/views/top_arcs_$${corner}_$$edge.figures FLOW_HOME=$(FLOW_HOME) \
	    $(RELEASE_STA) scripts/check_top_arcs.tcl > $(RELEASE_DIR)/views/top_arcs_flat_$${corner}_$$edge.log 2>&1 & \
	done; done; wait
	for corner in $(RELEASE_TOP_ARCS_CORNERS); do for edge in $(RELEASE_TOP_CLOCK_EDGES); do \
	  log=$(RELEASE_DIR)/views/top_arcs_flat_$${corner}_$$edge.log; \
	  grep '^TOP ARCS flat' $$log || { tail -n 5 $$log; exit 1; }; \
	done; done
	awk -f tests/cases/late_output.awk \
	  $(RELEASE_TOP)/oit_top_slow.lib > $(RELEASE_FAULTS)/oit_top_late_output.lib
	@$(call release_must_fail,top_arcs_fault,^cull_mask\[0\]:max  *[-0-9.]*  *[-0-9.]*  *[45][0-9]\.,$(call release_top_arcs,view,slow,LIBERTY=$(RELEASE_FAULTS)/oit_top_late_output.lib,ideal))
	status=0; \
	for corner in $(RELEASE_TOP_ARCS_CORNERS); do for edge in $(RELEASE_TOP_CLOCK_EDGES); do for form in single early_late; do \
	  case $$form in single) views="LIBERTY=$(RELEASE_TOP)/oit_top_$$corner.lib";; \
	    *) views="LIBERTY_EARLY=$(RELEASE_TOP)/oit_top_$${corner}_early.lib LIBERTY_LATE=$(RELEASE_TOP)/oit_top_$${corner}_late.lib";; esac; \
	  log=$(RELEASE_DIR)/views/top_arcs_view_$${corner}_$${edge}_$$form.log; \
	  env SESSION=view CORNER=$$corner CLOCK_SLEW=$$( [ $$edge = ideal ] || echo $$edge ) \
	    NETLIST=$(RELEASE_TOP)/6_final.v $$views FIGURES=$(RELEASE_DIR)/views/top_arcs_$${corner}_$$edge.figures \
	    TOLERANCE_PS=$(RELEASE_ARCS_TOLERANCE) FLOW_HOME=$(FLOW_HOME) $(RELEASE_STA) scripts/check_top_arcs.tcl \
	    > $$log 2>&1 || status=1; \
	  echo "$$form:"; grep -q '^port:check' $$log && sed -n '/^port:check/,$$p' $$log || tail -n 5 $$log; \
	done; done; done; \
	exit $$status
