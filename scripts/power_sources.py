#!/usr/bin/env python3
"""Copies the top's bump list into its sign-off configuration, or checks it.

Usage: power_sources.py REPORT CONFIG [--check]

REPORT is the bump list that the top's floorplan writes (power_sources.toml
in its reports folder). The sources.NET lines of CONFIG's [power] table are
replaced by the report's, or with --check compared with them, so that
sign-off feeds the grid where the floorplan put the bumps.
"""
import re
import sys


def report_sources(path):
    sources = {}
    for line in open(path):
        match = re.match(r"^(\w+) = (\[.*\])\s*$", line)
        if match:
            sources[match.group(1)] = match.group(2)
        elif line.strip() and line.strip() != "[power.sources]":
            sys.exit(f"power_sources.py: unparsed line in {path}: {line.rstrip()}")
    if set(sources) != {"VDD", "VDD_SRT", "VSS"}:
        sys.exit(f"power_sources.py: {path} gives {sorted(sources)}, not VDD, VDD_SRT and VSS")
    return sources


def main():
    args = [a for a in sys.argv[1:] if a != "--check"]
    check = "--check" in sys.argv[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    report, config = args
    sources = report_sources(report)
    lines = open(config).read().splitlines()
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^sources\.(\w+) = (\[.*\])\s*$", line)
        if match:
            found[match.group(1)] = index
    if set(found) != set(sources):
        sys.exit(f"power_sources.py: {config} has sources for {sorted(found)}, the report for {sorted(sources)}")
    differ = [net for net in sorted(sources) if lines[found[net]] != f"sources.{net} = {sources[net]}"]
    if check:
        if differ:
            print(f"FAIL power_sources: {config} differs from {report} on {', '.join(differ)}")
            sys.exit(1)
        print(f"PASS power_sources: {config} feeds the bumps of {report}")
        return
    for net in differ:
        lines[found[net]] = f"sources.{net} = {sources[net]}"
    with open(config, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_sources.py: {len(differ)} source lists rewritten in {config}")


if __name__ == "__main__":
    main()
