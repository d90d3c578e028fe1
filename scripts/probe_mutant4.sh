#!/bin/bash
# Usage: scripts/probe_mutant4.sh [--seeds N] [--cycles N] [--patch FILE]
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

seeds=20
cycles=500000
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *) echo "unknown option $1, the options are --seeds, --cycles and --patch"; exit 2 ;;
  esac
done

name=mutant4
[ -n "$patch_file" ] && name=$(basename "$patch_file" .patch)
work=build/probe_mutant4/$name
rm -rf $work
mkdir -p $work/copy

# SECOND COPY
# The copy leaves out the package, which both copies import. Its modules take the prefix
# mutant_, so that both tops elaborate in one simulation.
rtl_files=($(json_files design.json))
copy_files=()
for file in "${rtl_files[@]}"; do
  [ "$(basename $file)" = oit_pkg.sv ] && continue
  mkdir -p $work/copy/$(dirname $file)
  cp $file $work/copy/$file
  copy_files+=($work/copy/$file)
done

if [ -z "$patch_file" ]; then
  target=$work/copy/rtl/oit_power_ctrl.sv
  sed -i 's/assign clamp_enable_next = ~reset_q | srt_clamp_q;/assign clamp_enable_next = 1'"'"'b0 | srt_clamp_q;/' $target
  if ! grep -q "assign clamp_enable_next = 1'b0 | srt_clamp_q;" $target; then
    verdict 1 probe_mutant4 "the clamp enable's next value is no longer '~reset_q | srt_clamp_q' in rtl/oit_power_ctrl.sv"
    finish
    exit 1
  fi
elif ! patch -s -p1 -d $work/copy < "$patch_file" > $work/patch.log 2>&1; then
  verdict 1 probe_mutant4 "$patch_file does not apply to the RTL, see $work/patch.log"
  finish
  exit 1
fi

modules=($(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "${copy_files[@]}"))
for module in "${modules[@]}"; do
  sed -i "s/\b$module\b/mutant_$module/g" "${copy_files[@]}"
done
renamed=$(cat "${copy_files[@]}" | grep -c '^module mutant_')
if [ "$renamed" -ne ${#modules[@]} ] || [ ${#modules[@]} -eq 0 ]; then
  verdict 1 probe_mutant4 "$renamed of ${#modules[@]} modules renamed in the copy"
  finish
  exit 1
fi

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mutant4_side_by_side_tb \
  +define+OIT_SLOTS=5 -Mdir $work/obj -o Vside_by_side \
  "${rtl_files[@]}" "${copy_files[@]}" $SRAM_MODEL "$KIT_VERILOG"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  tests/mutant4_side_by_side_tb.sv > $work/build.log 2>&1
if [ ! -x $work/obj/Vside_by_side ]; then
  verdict 1 probe_mutant4 "the build failed, see $work/build.log"
  finish
  exit 1
fi

# SEEDS
for seed in $(seq 1 $seeds); do
  timeout 1800 $work/obj/Vside_by_side +seed=$seed +cycles=$cycles > $work/seed_$seed.log 2>&1
done

# FIGURES
# figure LOG KEY: the value of KEY on the log's RESULT line
figure() {
  sed -n "s/^RESULT .* $2=\([0-9]*\).*/\1/p" $1
}

keys=(cycles mismatches enables_differ out_of_reset open_outputs premises state)
declare -A sum
for key in "${keys[@]}"; do
  sum[$key]=0
done
missing=0
for seed in $(seq 1 $seeds); do
  log=$work/seed_$seed.log
  if ! grep -q "^RESULT seed=$seed " $log; then
    verdict 1 "seed_$seed" "no result line, see $log"
    missing=$((missing + 1))
    continue
  fi
  for key in "${keys[@]}"; do
    sum[$key]=$((sum[$key] + $(figure $log $key)))
  done
done

echo "second copy: ${patch_file:-mutant 4, ~reset_q stuck at 0 in the clamp enables}"
echo "seeds ${seeds}, cycles ${sum[cycles]}"
echo "port mismatches ${sum[mismatches]}"
echo "cycles with the clamp enables different ${sum[enables_differ]}, ${sum[out_of_reset]} of them with the top out of reset"
echo "of those out of reset, cycles with a slice output nonzero at the clamps ${sum[open_outputs]}"
echo "premise failures ${sum[premises]}, cycles with other top state different ${sum[state]}"

# VERDICTS
if [ $missing -eq 0 ]; then
  if [ ${sum[mismatches]} -ne 0 ]; then
    verdict 1 port_compare "${sum[mismatches]} port mismatches, first: $(grep -h -m 1 '^MISMATCH' $work/seed_*.log | head -1)"
  else
    verdict 0 port_compare "no port mismatch in ${sum[cycles]} cycles"
  fi

  if [ ${sum[premises]} -ne 0 ] || [ ${sum[state]} -ne 0 ]; then
    verdict 1 premises "${sum[premises]} premise failures and ${sum[state]} cycles of other top state different, see $work/seed_*.log"
  else
    verdict 0 premises "every premise held in every cycle with the enables different"
  fi

  if [ ${sum[out_of_reset]} -eq 0 ] || [ ${sum[open_outputs]} -eq 0 ]; then
    verdict 1 exercised "no cycle with the enables different and a slice output nonzero, out of reset"
  else
    verdict 0 exercised "${sum[open_outputs]} cycles out of reset with a slice output nonzero at differing clamps"
  fi
fi

finish
