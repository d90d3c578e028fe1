#!/bin/bash
# The landing checks, one line each, and a closing count. Logs go to build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Must fail: the command succeeding is the failure.
step_fails() {
    local name=$1
    local says=$2
    shift 2
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s): passed on a bad input"
    elif grep -q "$says" "build/ci/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s): failed as it must, with '$says'"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s): failed without '$says'"
    fi
}

SLICE_RESULTS=build/oit_slice/results/asap7/oit_slice/ci

# FUNCTION
step top_function signoff run signoff/oit_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function
step slice_function signoff run signoff/oit_slice.toml --only lock,design,bench --out build/ci/signoff_slice_function
step slots make slots

# VIEW ARCS
# flow/scripts/view_arcs.py on a small view written by hand: the rewritten view, and its
# early and late views read with -min and -max, must read in OpenSTA with the late and early
# clock-to-output, the input-to-output arc and the checks at the edges' slews, at two clock
# edges; the script must refuse figures without one check, and the reader must fail on the
# view unrewritten and on the early and late views swapped.
VIEW_ARCS=build/ci/view_arcs
step view_arcs bash -c "mkdir -p $VIEW_ARCS && cp tests/cases/view_arcs/block.lib $VIEW_ARCS/block.lib && \
    python3 flow/scripts/view_arcs.py $VIEW_ARCS/block.lib tests/cases/view_arcs/block.arcs && \
    LIBERTY=$VIEW_ARCS/block.lib sta -no_init -exit tests/view_arcs_read.tcl"
step view_arcs_early_late env LIBERTY_EARLY=$VIEW_ARCS/block_early.lib LIBERTY_LATE=$VIEW_ARCS/block_late.lib \
    sta -no_init -exit tests/view_arcs_read.tcl
step_fails view_arcs_swapped "VIEW ARCS READ FAIL" env LIBERTY_EARLY=$VIEW_ARCS/block_late.lib \
    LIBERTY_LATE=$VIEW_ARCS/block_early.lib sta -no_init -exit tests/view_arcs_read.tcl
step_fails view_arcs_missing "VIEW ARCS FAIL" bash -c "mkdir -p $VIEW_ARCS && \
    cp tests/cases/view_arcs/block.lib $VIEW_ARCS/missing.lib && \
    python3 flow/scripts/view_arcs.py $VIEW_ARCS/missing.lib tests/cases/view_arcs/missing_check.arcs"
step_fails view_arcs_unrewritten "VIEW ARCS READ FAIL" bash -c "mkdir -p $VIEW_ARCS && \
    cp tests/cases/view_arcs/block.lib $VIEW_ARCS/plain.lib && \
    LIBERTY=$VIEW_ARCS/plain.lib sta -no_init -exit tests/view_arcs_read.tcl"

# SLICE THROUGH PLACEMENT
step slice_place make slice-place
step slice_floorplan_check env ODB=$SLICE_RESULTS/3_place.odb CONFIG=flow/oit_slice/config.mk \
    openroad -exit -no_init scripts/check_floorplan.tcl
step slice_fault_prepare env ODB=$SLICE_RESULTS/3_place.odb BAD_ODB=build/ci/turned_sram.odb \
    openroad -exit -no_init scripts/fault_floorplan.tcl
step_fails slice_floorplan_fault "FAIL orientation" env ODB=build/ci/turned_sram.odb CONFIG=flow/oit_slice/config.mk \
    openroad -exit -no_init scripts/check_floorplan.tcl

# CONSTRAINTS BEFORE ROUTING
step slice_early signoff run signoff/oit_slice.toml --early $SLICE_RESULTS/3_place.odb --out build/ci/signoff_slice_early
step top_synth make oit_top-ci-synth
step top_early make top-early
step top_isolation env ODB=build/oit_top/results/asap7/oit_top/ci/1_synth.odb \
    openroad -exit -no_init scripts/check_isolation.tcl
step top_isolation_fault_prepare env ODB=build/oit_top/results/asap7/oit_top/ci/1_synth.odb BAD_ODB=build/ci/no_clamp.odb \
    openroad -exit -no_init scripts/fault_isolation.tcl
step_fails top_isolation_fault "ISOLATION FAIL" env ODB=build/ci/no_clamp.odb \
    openroad -exit -no_init scripts/check_isolation.tcl
step top_isolation_tie_prepare env ODB=build/oit_top/results/asap7/oit_top/ci/1_synth.odb BAD_ODB=build/ci/tie_clamp.odb \
    FAULT=tie openroad -exit -no_init scripts/fault_isolation.tcl
step_fails top_isolation_tie "UNCLAMPED" env ODB=build/ci/tie_clamp.odb \
    openroad -exit -no_init scripts/check_isolation.tcl
step top_isolation_shared_prepare env ODB=build/oit_top/results/asap7/oit_top/ci/1_synth.odb BAD_ODB=build/ci/shared_clamp.odb \
    FAULT=shared openroad -exit -no_init scripts/fault_isolation.tcl
step_fails top_isolation_shared "SHARED" env ODB=build/ci/shared_clamp.odb \
    openroad -exit -no_init scripts/check_isolation.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
