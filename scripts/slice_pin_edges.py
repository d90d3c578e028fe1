#!/usr/bin/env python3
"""Gathers the edges that the top gives the slice's pins from the logs of
scripts/slice_pin_edges.tcl (flat timing of the whole block, one mode and corner a log),
for the slice's comparison of its Liberty view with flat timing (make release-slice-arcs).

Usage: slice_pin_edges.py OUT LOG...           writes OUT
       slice_pin_edges.py --check FILE LOG...  compares FILE with what the logs give

For each corner: every slice data input's largest rise and fall slew over the eight slice
copies and the modes of the flat logs, and the clock pin's slew and arrival from the top's
logs at the copy whose clock edge is the slowest. Each log must end with its 'EDGES LEVEL
MODE CORNER' line; the run fails on a log without it, on an unparsed line, on a corner
without both kinds of log or whose logs disagree on the pins, and with --check on any
difference.
"""
import re
import sys

EDGE = re.compile(r'^EDGE (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$')
CLOCK = re.compile(r'^CLOCK (\S+) clk ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$')
END = re.compile(r'^EDGES (flat|top) (\w+) (\w+): (\d+) slice (pins|clock pins)$')
HEADER = """\
# The edges that the top's layout gives the slice's pins, from flat timing of the whole
# block for the data pins and from the top's timing on the slice's view for the clock pin
# (scripts/slice_pin_edges.tcl in the modes and corners below), gathered by
# scripts/slice_pin_edges.py. Generated; do not edit. Read by scripts/check_slice_arcs.tcl.
# clock CORNER RISE_PS FALL_PS ARRIVAL_PS SLICE: the slowest clock edge of the eight copies
# pin CORNER PIN RISE_PS FALL_PS: the largest slew over the eight copies and the modes
"""


def fail(text):
    print(f"EDGES FAIL: {text}")
    sys.exit(1)


def gather(logs):
    pins, clocks, seen, kinds = {}, {}, {}, {}
    for path in logs:
        edges, clock, end = {}, {}, None
        with open(path) as stream:
            for line in stream:
                line = line.rstrip('\n')
                if line.startswith('EDGES FAIL'):
                    fail(f"{path}: {line}")
                match = EDGE.match(line)
                if match:
                    slice_, pin, rise, fall = match.groups()
                    edges[(slice_, pin)] = (float(rise), float(fall))
                    continue
                match = CLOCK.match(line)
                if match:
                    slice_, rise, fall, arrival = match.groups()
                    clock[slice_] = (float(rise), float(fall), float(arrival))
                    continue
                match = END.match(line)
                if match:
                    end = match.groups()
                elif line.startswith(('EDGE ', 'CLOCK ')):
                    fail(f"{path}: unparsed line: {line}")
        if end is None:
            fail(f"{path}: no 'EDGES LEVEL MODE CORNER' line, the run did not end")
        level, mode, corner, count = end[0], end[1], end[2], int(end[3])
        if level == 'flat' and (count != len(edges) or not edges or clock):
            fail(f"{path}: {count} pins counted, {len(edges)} edges and {len(clock)} clocks read")
        if level == 'top' and (count != len(clock) or not clock or edges):
            fail(f"{path}: {count} clock pins counted, {len(edges)} edges and {len(clock)} clocks read")
        kinds.setdefault(corner, set()).add(level)
        if level == 'flat':
            names = sorted({pin for _, pin in edges})
            if corner in seen and seen[corner] != names:
                fail(f"{path}: pins differ from the other logs of corner {corner}")
            seen[corner] = names
        for (slice_, pin), (rise, fall) in edges.items():
            old = pins.setdefault(corner, {}).get(pin, (0.0, 0.0))
            pins[corner][pin] = (max(old[0], rise), max(old[1], fall))
        for slice_, (rise, fall, arrival) in clock.items():
            old = clocks.get(corner)
            if old is None or max(rise, fall) > max(old[0], old[1]):
                clocks[corner] = (rise, fall, arrival, slice_)
    for corner, levels in kinds.items():
        if levels != {'flat', 'top'}:
            fail(f"corner {corner} has only {' '.join(sorted(levels))} logs")
    return pins, clocks


def text_of(pins, clocks, logs):
    lines = [HEADER.rstrip('\n')]
    lines.append('# logs: ' + ' '.join(sorted(re.sub(r'.*/', '', path) for path in logs)))
    for corner in sorted(pins):
        rise, fall, arrival, slice_ = clocks[corner]
        lines.append(f"clock {corner} {rise:.2f} {fall:.2f} {arrival:.2f} {slice_}")
        for pin in sorted(pins[corner], key=lambda name: (re.sub(r'\[.*', '', name),
                                                           int(re.sub(r'.*\[(\d+)\]', r'\1', name))
                                                           if '[' in name else -1)):
            rise, fall = pins[corner][pin]
            lines.append(f"pin {corner} {pin} {rise:.2f} {fall:.2f}")
    return '\n'.join(lines) + '\n'


def main():
    args = sys.argv[1:]
    check = args[:1] == ['--check']
    if check:
        args = args[1:]
    if len(args) < 2:
        fail("usage: slice_pin_edges.py [--check] FILE LOG...")
    target, logs = args[0], args[1:]
    pins, clocks = gather(logs)
    text = text_of(pins, clocks, logs)
    count = sum(len(values) for values in pins.values())
    if check:
        with open(target) as stream:
            old = stream.read()
        if old != text:
            differ = [f"{a!r} / {b!r}" for a, b in zip(old.split('\n'), text.split('\n')) if a != b]
            fail(f"{target} differs from what the logs give ({len(differ)} lines, first: "
                 f"{differ[0] if differ else 'length'})")
        print(f"EDGES PASS: {target} equals what {len(logs)} logs give ({count} pin edges)")
        return
    with open(target, 'w') as stream:
        stream.write(text)
    print(f"EDGES {target}: {count} pin edges, corners {' '.join(sorted(pins))}")


if __name__ == '__main__':
    main()
