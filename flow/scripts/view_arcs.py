#!/usr/bin/env python3
"""Rewrites a hardened block's Liberty view with input checks over the input slew, and with
late and early clock-to-output tables measured on the block at each external load.

Usage: view_arcs.py LIBERTY ARCS

write_timing_model gives each input's setup and hold as one value, taken at an ideal
edge and without the constraints' derates, and each output one clock-to-output table,
from the late analysis. Against flat timing of the slice with the sign-off's derates
(make release-slice-arcs, slow corner, the slice of run t20), the view's setup slacks
read up to 26.3 ps and its hold slacks up to 33.7 ps optimistic at the inputs, and its
output minimums up to 14.4 ps late, 482 of 644 port checks over 5 ps; and the setup of
quad_data[86] rose by 51 ps from a 5 ps to a 280 ps edge, which one value cannot show
(run s05). Its clock-to-output table follows the output driver's own table away from the
load that the block was timed at, which is short where the port net is long (up to
10.8 ps at FF on the top, run t24). view_arcs.tcl, sourced by slice_abstract.tcl and
top_abstract.tcl, measures in the view's own session each input's setup and hold with
the derates at several input slews, and each output's late and early arrival at each
external load of the view's table without derates, and writes them to ARCS, one line
each:

    in      PORT SLEW_PS rise|fall setup|hold VALUE_PS
    out     PORT LOAD_FF rise|fall late|early VALUE_PS
    through INPUT OUTPUT SLEW_PS LOAD_FF rise|fall late|early VALUE_PS

The last are the paths from an input straight to an output, which write_timing_model
takes at the undriven input's zero edge (the top's rst_n to quad_ready, 7.4 ps
optimistic at SS against a BUFx4's edge, run t24).

This script rewrites LIBERTY in place:
- each scalar rise_constraint and fall_constraint of a setup_rising or hold_rising group
  becomes a table over constrained_pin_transition at those slews;
- each output's rising_edge group gets the late arrivals in its cell_rise and cell_fall,
  and a copy after it whose cell_rise and cell_fall hold the early arrivals. Both index
  the delay by the external load plus the pin's own capacitance (its port net), which is
  the total output net capacitance that a reader looks the table up at. The transition
  tables stay as written, since they are indexed by that total already. The copy carries
  the condition 'when : "clk";', only so that a reader keeps it: of two unconditioned
  arcs between one pin pair, OpenSTA kept the first and read no early value (run s05).
  A reader disables a conditional arc only where case analysis makes its condition
  false, which no mode does to clk, so it keeps both arcs and takes the later in the
  late analysis and the earlier in the early one (tests/view_arcs_read.tcl).
- each combinational group gets the late delays as tables over the input slew and the
  same total capacitance, and an early copy with the same condition.

The run fails on a file in other units than ps, on slews that differ between ports, on
loads that differ from a table's index, on a check group that is not scalar, on an
output pin without a capacitance, on a check or output without figures, on figures for
a pin that has no such group, on an unparsed line, and when nothing is rewritten.
"""
import re
import sys

TEMPLATE = 'view_check_template'
THROUGH_TEMPLATE = 'view_through_template'
EARLY_CONDITION = 'clk'
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;\s*$', re.M)
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(([^)]*)\)\s*\{\s*$')
DELAY = re.compile(r'^(\s*)cell_(rise|fall)\(([^)]*)\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
INDEX = re.compile(r'index_1\("([^"]*)"\)')
VALUES = re.compile(r'values\("([^"]*)"\)')


def fail(text):
    print(f"VIEW ARCS FAIL: {text}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_arcs(path):
    checks, arrivals, through = {}, {}, {}
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            where = f"{path}:{count}"
            if len(fields) == 6 and fields[0] == 'in' and fields[3] in ('rise', 'fall') \
                    and fields[4] in ('setup', 'hold'):
                checks.setdefault((fields[1], fields[4], fields[3]), {})[number(fields[2], where)] = \
                    number(fields[5], where)
            elif len(fields) == 6 and fields[0] == 'out' and fields[3] in ('rise', 'fall') \
                    and fields[4] in ('late', 'early'):
                arrivals.setdefault((fields[1], fields[3], fields[4]), {})[number(fields[2], where)] = \
                    number(fields[5], where)
            elif len(fields) == 8 and fields[0] == 'through' and fields[5] in ('rise', 'fall') \
                    and fields[6] in ('late', 'early'):
                through.setdefault((fields[1], fields[2], fields[5], fields[6]), {})[
                    (number(fields[3], where), number(fields[4], where))] = number(fields[7], where)
            else:
                fail(f"{where}: unparsed line: {line.strip()}")
    if not checks or not arrivals:
        fail(f"{path}: no input checks or no output arrivals")
    slews = sorted(next(iter(checks.values())))
    for key, values in checks.items():
        if sorted(values) != slews:
            fail(f"{path}: {key[0]} {key[2]} {key[1]} has slews {sorted(values)}, others {slews}")
    for key, values in through.items():
        if sorted({slew for slew, _ in values}) != slews:
            fail(f"{path}: {key[0]} to {key[1]} has slews {sorted({slew for slew, _ in values})}, checks {slews}")
    return checks, arrivals, through, slews


def block_end(lines, start):
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count('{') - lines[end].count('}')
        if depth == 0:
            return end
    fail(f"group at line {start + 1} has no closing brace")


def with_arrivals(group, pin, kind, capacitance, arrivals, liberty):
    """The rising_edge group's lines with the arrivals of one kind in its delay tables, indexed
    by the external load plus the pin's capacitance; the early copy also gets its condition."""
    out = []
    index = 0
    while index < len(group):
        line = group[index]
        match = DELAY.match(line)
        if match:
            edge = match.group(2)
            end = block_end(group, index)
            table = '\n'.join(group[index:end + 1])
            loads = INDEX.search(table)
            if not loads or (pin, edge, kind) not in arrivals:
                fail(f"{liberty}: pin {pin} cell_{edge} has no load index or no {kind} figures")
            figures = arrivals[(pin, edge, kind)]
            points = [float(value) for value in loads.group(1).split(',')]
            missing = [point for point in points if not any(abs(point - load) < 1e-4 for load in figures)]
            extra = [load for load in figures if not any(abs(point - load) < 1e-4 for point in points)]
            if missing or extra:
                fail(f"{liberty}: pin {pin} cell_{edge} {kind}: figures at {sorted(figures)} fF, index {points}")
            totals = ', '.join(f"{point + capacitance:.5f}" for point in points)
            values = ','.join(
                f"{next(value for load, value in figures.items() if abs(point - load) < 1e-4):.5f}"
                for point in points)
            table = INDEX.sub(lambda _: f'index_1("{totals}")', table, count=1)
            table = VALUES.sub(lambda _: f'values("{values}")', table, count=1)
            out += table.split('\n')
            index = end + 1
            continue
        out.append(line)
        match = TIMING_TYPE.match(line)
        if match and kind == 'early':
            out.append(re.sub(r'timing_type.*', f'when : "{EARLY_CONDITION}";', line))
        index += 1
    return out


def with_through(group, pin, related, kind, capacitance, through, slews, liberty):
    """The combinational group's lines with the delays of one kind as tables over the input
    slew and the external load plus the pin's capacitance; the early copy gets its condition."""
    out = []
    index = 0
    while index < len(group):
        line = group[index]
        match = DELAY.match(line)
        if match:
            indent, edge = match.group(1), match.group(2)
            end = block_end(group, index)
            table = '\n'.join(group[index:end + 1])
            loads = INDEX.search(table)
            key = (related, pin, edge, kind)
            if not loads or key not in through:
                fail(f"{liberty}: {related} to {pin} cell_{edge} has no load index or no {kind} figures")
            figures = through[key]
            points = [float(value) for value in loads.group(1).split(',')]
            grid = [(slew, point) for slew in slews for point in points]
            found = {}
            for slew, point in grid:
                near = [value for (figure_slew, load), value in figures.items()
                        if abs(figure_slew - slew) < 1e-4 and abs(load - point) < 1e-4]
                if not near:
                    fail(f"{liberty}: {related} to {pin} cell_{edge} {kind}: no figure at {slew} ps, {point} fF")
                found[(slew, point)] = near[0]
            if len(figures) != len(grid):
                fail(f"{liberty}: {related} to {pin} cell_{edge} {kind}: {len(figures)} figures, table of {len(grid)}")
            rows = ', \\\n'.join(
                f'{indent}         "' + ','.join(f"{found[(slew, point)]:.5f}" for point in points) + '"'
                for slew in slews)
            out += [f'{indent}cell_{edge}({THROUGH_TEMPLATE}) {{',
                    f'{indent}  index_1("' + ', '.join(f"{slew:.5f}" for slew in slews) + '");',
                    f'{indent}  index_2("' + ', '.join(f"{point + capacitance:.5f}" for point in points) + '");',
                    f'{indent}  values({rows.lstrip()});',
                    f'{indent}}}']
            index = end + 1
            continue
        out.append(line)
        if TIMING_TYPE.match(line) and kind == 'early':
            out.append(re.sub(r'timing_type.*', f'when : "{EARLY_CONDITION}";', line))
        index += 1
    return out


def main():
    if len(sys.argv) != 3:
        fail("usage: view_arcs.py LIBERTY ARCS")
    liberty, arcs = sys.argv[1:]
    checks, arrivals, through, slews = read_arcs(arcs)
    with open(liberty) as stream:
        text = stream.read()
    if not TIME_UNIT.search(text):
        fail(f"{liberty}: time unit is not 1ps")
    if TEMPLATE in text or THROUGH_TEMPLATE in text or f'when : "{EARLY_CONDITION}"' in text:
        fail(f"{liberty}: already rewritten")
    index = ', '.join(f"{slew:.5f}" for slew in slews)
    lines = text.split('\n')
    out = []
    used_checks, used_arrivals, used_through = set(), set(), set()
    pin = None
    capacitance = None
    kind = None
    count = 0
    while count < len(lines):
        line = lines[count]
        match = PIN.match(line)
        if match:
            pin = match.group(2)
            capacitance = None
        match = CAPACITANCE.match(line)
        if match and pin is not None:
            capacitance = float(match.group(1))
        if TIMING.match(line):
            end = block_end(lines, count)
            group = lines[count:end + 1]
            types = [TIMING_TYPE.match(entry).group(1) for entry in group if TIMING_TYPE.match(entry)]
            kind = types[0] if len(types) == 1 else None
            if kind == 'rising_edge':
                if capacitance is None:
                    fail(f"{liberty}: output pin {pin} has no capacitance ahead of its timing groups")
                out += with_arrivals(group, pin, 'late', capacitance, arrivals, liberty)
                out += with_arrivals(group, pin, 'early', capacitance, arrivals, liberty)
                used_arrivals.update((pin, edge, side) for edge in ('rise', 'fall') for side in ('late', 'early'))
                count = end + 1
                continue
            if kind == 'combinational':
                related = [RELATED.match(entry).group(1) for entry in group if RELATED.match(entry)]
                if len(related) != 1 or capacitance is None:
                    fail(f"{liberty}: combinational group of pin {pin} without one related pin or a capacitance")
                for side in ('late', 'early'):
                    out += with_through(group, pin, related[0], side, capacitance, through, slews, liberty)
                used_through.update((related[0], pin, edge, side) for edge in ('rise', 'fall') for side in ('late', 'early'))
                count = end + 1
                continue
        match = CONSTRAINT.match(line)
        if match:
            indent, edge, template = match.groups()
            end = block_end(lines, count)
            if kind not in ('setup_rising', 'hold_rising') or pin is None:
                fail(f"{liberty}:{count + 1}: constraint outside a setup_rising or hold_rising group")
            check = kind.split('_')[0]
            if template != 'scalar':
                fail(f"{liberty}: pin {pin} {edge} {check} is not scalar ({template})")
            key = (pin, check, edge)
            if key not in checks:
                fail(f"{liberty}: pin {pin} {edge} {check} has no figures in {arcs}")
            used_checks.add(key)
            values = ','.join(f"{checks[key][slew]:.5f}" for slew in slews)
            out += [f'{indent}{edge}_constraint({TEMPLATE}) {{',
                    f'{indent}  index_1("{index}");',
                    f'{indent}  values("{values}");',
                    f'{indent}}}']
            count = end + 1
            continue
        out.append(line)
        count += 1
    unused = sorted(set(checks) - used_checks) + sorted(set(arrivals) - used_arrivals) \
        + sorted(set(through) - used_through)
    if unused:
        fail(f"{liberty}: {len(unused)} figures in {arcs} have no group, first {unused[0]}")
    if not used_checks or not used_arrivals:
        fail(f"{liberty}: no check or no output rewritten")
    text = '\n'.join(out)
    template = (f'  lu_table_template({TEMPLATE}) {{\n'
                f'    variable_1 : constrained_pin_transition;\n'
                f'    index_1("{index}");\n'
                f'  }}\n')
    if used_through:
        loads = sorted({load for values in through.values() for _, load in values})
        template += (f'  lu_table_template({THROUGH_TEMPLATE}) {{\n'
                     f'    variable_1 : input_net_transition;\n'
                     f'    variable_2 : total_output_net_capacitance;\n'
                     f'    index_1("{index}");\n'
                     f'    index_2("{", ".join(f"{load:.5f}" for load in loads)}");\n'
                     f'  }}\n')
    anchor = text.find('  lu_table_template(')
    if anchor < 0:
        fail(f"{liberty}: no lu_table_template to place the new one beside")
    text = text[:anchor] + template + text[anchor:]
    with open(liberty, 'w') as stream:
        stream.write(text)
    print(f"VIEW ARCS {liberty}: {len(used_checks)} input checks as tables over {len(slews)} slews "
          f"({slews[0]:g} to {slews[-1]:g} ps), {len(used_arrivals) // 4} outputs with measured late and early arcs, "
          f"{len(used_through) // 4} input-to-output arcs over input slew and load")


if __name__ == '__main__':
    main()
