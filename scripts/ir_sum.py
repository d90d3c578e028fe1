#!/usr/bin/env python3
"""Adds the static IR drop of the two levels, scales it to 1.25 times the workload's load
and holds it to the specification's 3% per rail. Usage: ir_sum.py TOP_REPORT SLICE_REPORT"""
import json
import sys

LIMIT_PCT = 3.0
PEAK_SCALE = 1.25


def drop(path):
    with open(path) as report:
        figures = json.load(report)["figures"]
    return float(figures["ir_drop_pct"])


try:
    top = drop(sys.argv[1])
    slice_drop = drop(sys.argv[2])
except (IndexError, OSError, KeyError, ValueError) as error:
    print(f"FAIL ir_sum: cannot read the drops: {error}")
    sys.exit(1)

total = PEAK_SCALE * (top + slice_drop)
verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
print(f"{verdict} ir_sum: ({top:.3f}% top + {slice_drop:.3f}% slice) x {PEAK_SCALE} = {total:.3f}%, limit {LIMIT_PCT}%")
sys.exit(0 if verdict == "PASS" else 1)
