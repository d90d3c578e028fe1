#!/bin/bash
# Usage: run_bench.sh BINARY OUTDIR RUN...
# Each RUN is a plusargs entry with commas for spaces (test=random,seed=1). A run
# passes when its last line, ahead of Verilator's closing statistics, is BENCH PASS
# and no line says BENCH FAIL.
set -u
binary=$1
outdir=$2
shift 2
passed=0
failed=0
for run in "$@"; do
    log="$outdir/${run//[=,+]/_}.log"
    args=()
    for word in ${run//,/ }; do
        args+=("+$word")
    done
    start=$(date +%s%N)
    timeout 120 "$binary" "${args[@]}" +period_ns=0.889 > "$log" 2>&1
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf 'PASS %-24s %4d.%d s  %s\n' "$run" $((tenths / 10)) $((tenths % 10)) "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        printf 'FAIL %-24s %4d.%d s  see %s\n' "$run" $((tenths / 10)) $((tenths % 10)) "$log"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
