#!/bin/sh
set -eu

level=$1
shift

export TMPDIR=/tmp
exec make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
  WORK_HOME="$PWD/build/$level" \
  OPENROAD_EXE="$(command -v openroad)" \
  OPENSTA_EXE="$(command -v sta)" \
  YOSYS_EXE="$(command -v yosys)" \
  NUM_CORES="${NUM_CORES:-8}" \
  "$@"
