#!/usr/bin/env python3
"""Gives every signal input of a hardened block's Liberty view a slew limit.

Usage: view_input_slew.py LIMIT_PS SUPPLIES LIBERTY...

write_timing_model gives a block's input pins no max_transition, so a level that
places the block limits the edge at none of its pins, and a long net from the top
reaches the block's first cells with any slew (run t17: 241 cells in the slices over
the library's 320 ps at the slow corner, behind 376 slice inputs over 280 ps). With
the limit in the view, the top's repair_design and sign-off hold the edge at each
pin to it. Each file is rewritten in place: every input pin group but those of the
supplies (SUPPLIES, separated by commas; the timing model lists them as inputs) gets
'max_transition : LIMIT;' after its direction, in place of any that it had. The run
fails on a file in other units than ps, on a file with no such pin, and on a pin
group whose direction it cannot read.
"""
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;\s*$')
MAX_TRANSITION = re.compile(r'^\s*max_transition\s*:')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;\s*$')


def fail(text):
    print(f"VIEW SLEW FAIL: {text}")
    sys.exit(1)


def pin_groups(lines):
    """Yields (start, end, name): the line span of each pin group, braces counted."""
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        end = index
        while end < len(lines):
            depth += lines[end].count('{') - lines[end].count('}')
            if depth == 0:
                break
            end += 1
        if depth != 0:
            fail(f"pin {match.group(2)} has no closing brace")
        yield index, end, match.group(2)
        index = end + 1


def limit_file(path, limit, supplies):
    with open(path) as stream:
        lines = stream.read().split('\n')
    if not any(TIME_UNIT.match(line) for line in lines):
        fail(f"{path}: time unit is not 1ps")
    out = []
    last = 0
    count = 0
    for start, end, name in pin_groups(lines):
        out.extend(lines[last:start])
        group = lines[start:end + 1]
        directions = [i for i, line in enumerate(group) if DIRECTION.match(line)]
        if not directions:
            fail(f"{path}: pin {name} has no direction")
        direction = DIRECTION.match(group[directions[0]]).group(1)
        if direction == 'input' and name not in supplies:
            group = [line for line in group if not MAX_TRANSITION.match(line)]
            indent = re.match(r'^(\s*)', group[directions[0]]).group(1)
            group.insert(directions[0] + 1, f"{indent}max_transition : {limit:.4f};")
            count += 1
        out.extend(group)
        last = end + 1
    out.extend(lines[last:])
    if count == 0:
        fail(f"{path}: no signal input pin")
    with open(path, 'w') as stream:
        stream.write('\n'.join(out))
    print(f"VIEW SLEW: {path}: {count} input pins limited to {limit:.1f} ps")


def main():
    if len(sys.argv) < 4:
        fail("usage: view_input_slew.py LIMIT_PS SUPPLIES LIBERTY...")
    limit = float(sys.argv[1])
    if not 0 < limit < 1000:
        fail(f"limit {limit} ps is out of range")
    supplies = set(name for name in sys.argv[2].split(',') if name)
    if not supplies:
        fail("no supply named")
    for path in sys.argv[3:]:
        limit_file(path, limit, supplies)


if __name__ == '__main__':
    main()
