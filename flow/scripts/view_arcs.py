#!/usr/bin/env python3
"""Rewrites a hardened block's Liberty view with input checks over the clock and input slew,
and with late and early clock-to-output tables measured on the block at each clock slew and
external load, and writes the same figures as an early and a late view beside it.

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
10.8 ps at FF on the top, run t24). Both take the clock port's edge as ideal, while the
top's tree gives the slices' clock pins edges of up to 37.9 ps at SS, which delay the
slice's own tree: every check and clock-to-output of release 1.2's slice view read 8.5 to
12.0 ps off at that edge (run v01). view_arcs.tcl, sourced by slice_abstract.tcl and top_abstract.tcl,
measures in the view's own session each input's setup and hold with the derates at
several clock and input slews, and each output's late and early arrival at each clock
slew and external load of the view's table without derates, and writes them to ARCS, one
line each:

    in      PORT CLOCK_SLEW_PS SLEW_PS rise|fall setup|hold VALUE_PS
    out     PORT CLOCK_SLEW_PS LOAD_FF rise|fall late|early VALUE_PS
    through INPUT OUTPUT SLEW_PS LOAD_FF rise|fall late|early VALUE_PS

The last are the paths from an input straight to an output, which write_timing_model
takes at the undriven input's zero edge (the top's rst_n to quad_ready, 7.4 ps
optimistic at SS against a BUFx4's edge, run t24).

This script rewrites LIBERTY in place:
- each scalar rise_constraint and fall_constraint of a setup_rising or hold_rising group
  becomes a table over related_pin_transition (the clock slew) and
  constrained_pin_transition (the input slew);
- each output's rising_edge group gets the late arrivals in its cell_rise and cell_fall,
  as tables over input_net_transition (the clock slew) and the external load plus the
  pin's own capacitance (its port net), which is the total output net capacitance that a
  reader looks the table up at, and a copy after it whose cell_rise and cell_fall hold
  the early arrivals. The transition tables stay as written, since they are indexed by
  that total already. The copy carries the condition 'when : "clk";', only so that a
  reader keeps it: of two unconditioned arcs between one pin pair, OpenSTA kept the first
  and read no early value (run s05). A reader disables a conditional arc only where case
  analysis makes its condition false, which no mode does to clk, so it keeps both arcs
  and takes the later in the late analysis and the earlier in the early one
  (tests/view_arcs_read.tcl). Only OpenSTA was seen to read it so.
- each combinational group gets the late delays as tables over the input slew and the
  same total capacitance, and an early copy with the same condition.

It also writes the usual form beside it, from the same figures: STEM_early.lib and
STEM_late.lib (STEM is LIBERTY without .lib), for reading with read_liberty -min and
-max. Each has the checks of the rewritten view, and on each output and input-to-output
arc only the early or only the late delays, with no condition on any arc; the library is
named after the file.

The run fails on a file in other units than ps, on slews that differ between ports, on
loads that differ from a table's index, on a check group that is not scalar, on an
output pin without a capacitance, on a check or output without figures, on figures for
a pin that has no such group, on an unparsed line, and when nothing is rewritten.
"""
import os
import re
import sys

TEMPLATE = 'view_check_template'
OUTPUT_TEMPLATE = 'view_output_template'
THROUGH_TEMPLATE = 'view_through_template'
EARLY_CONDITION = 'clk'
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;\s*$', re.M)
LIBRARY = re.compile(r'^(\s*library\s*\(\s*)"?([A-Za-z_0-9]+)"?(\s*\)\s*\{\s*)$', re.M)
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(([^)]*)\)\s*\{\s*$')
DELAY = re.compile(r'^(\s*)cell_(rise|fall)\(([^)]*)\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
INDEX = re.compile(r'index_1\("([^"]*)"\)')
FORMS = ('single', 'early', 'late')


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
            if len(fields) == 7 and fields[0] == 'in' and fields[4] in ('rise', 'fall') \
                    and fields[5] in ('setup', 'hold'):
                checks.setdefault((fields[1], fields[5], fields[4]), {})[
                    (number(fields[2], where), number(fields[3], where))] = number(fields[6], where)
            elif len(fields) == 7 and fields[0] == 'out' and fields[4] in ('rise', 'fall') \
                    and fields[5] in ('late', 'early'):
                arrivals.setdefault((fields[1], fields[4], fields[5]), {})[
                    (number(fields[2], where), number(fields[3], where))] = number(fields[6], where)
            elif len(fields) == 8 and fields[0] == 'through' and fields[5] in ('rise', 'fall') \
                    and fields[6] in ('late', 'early'):
                through.setdefault((fields[1], fields[2], fields[5], fields[6]), {})[
                    (number(fields[3], where), number(fields[4], where))] = number(fields[7], where)
            else:
                fail(f"{where}: unparsed line: {line.strip()}")
    if not checks or not arrivals:
        fail(f"{path}: no input checks or no output arrivals")
    first = next(iter(checks.values()))
    clock_slews = sorted({clock for clock, _ in first})
    slews = sorted({slew for _, slew in first})
    grid = sorted((clock, slew) for clock in clock_slews for slew in slews)
    for key, values in checks.items():
        if sorted(values) != grid:
            fail(f"{path}: {key[0]} {key[2]} {key[1]} has clock and input slews {sorted(values)}, others {grid}")
    for key, values in arrivals.items():
        if sorted({clock for clock, _ in values}) != clock_slews:
            fail(f"{path}: {key[0]} {key[1]} {key[2]} has clock slews {sorted({clock for clock, _ in values})}, "
                 f"checks {clock_slews}")
    for key, values in through.items():
        if sorted({slew for slew, _ in values}) != slews:
            fail(f"{path}: {key[0]} to {key[1]} has slews {sorted({slew for slew, _ in values})}, checks {slews}")
    return checks, arrivals, through, clock_slews, slews


def block_end(lines, start):
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count('{') - lines[end].count('}')
        if depth == 0:
            return end
    fail(f"group at line {start + 1} has no closing brace")


def near(figures, first, second):
    found = [value for (one, two), value in figures.items() if abs(one - first) < 1e-4 and abs(two - second) < 1e-4]
    return found[0] if found else None


def table_lines(indent, name, template, index_1, index_2, rows):
    """A two-dimensional table group: rows over index_1, columns over index_2."""
    body = ', \\\n'.join(f'{indent}         "' + ','.join(f"{value:.5f}" for value in row) + '"' for row in rows)
    return [f'{indent}{name}({template}) {{',
            f'{indent}  index_1("' + ', '.join(f"{value:.5f}" for value in index_1) + '");',
            f'{indent}  index_2("' + ', '.join(f"{value:.5f}" for value in index_2) + '");',
            f'{indent}  values({body.lstrip()});',
            f'{indent}}}']


def with_delays(group, key_of, kind, capacitance, figures_of, first_axis, template, liberty, condition):
    """A rising_edge or combinational group's lines with the delays of one kind as tables over
    FIRST_AXIS (clock or input slew) and the external load of the group's own index plus the
    pin's capacitance; CONDITION adds the early copy's 'when'."""
    out = []
    index = 0
    while index < len(group):
        line = group[index]
        match = DELAY.match(line)
        if match:
            indent, edge = match.group(1), match.group(2)
            end = block_end(group, index)
            loads = INDEX.search('\n'.join(group[index:end + 1]))
            key = key_of(edge)
            if not loads or key not in figures_of:
                fail(f"{liberty}: {key} has no load index or no figures")
            figures = figures_of[key]
            points = [float(value) for value in loads.group(1).split(',')]
            rows = []
            for first in first_axis:
                row = []
                for point in points:
                    value = near(figures, first, point)
                    if value is None:
                        fail(f"{liberty}: {key}: no figure at {first} ps, {point} fF")
                    row.append(value)
                rows.append(row)
            if len(figures) != len(first_axis) * len(points):
                fail(f"{liberty}: {key}: {len(figures)} figures, table of {len(first_axis) * len(points)}")
            out += table_lines(indent, f'cell_{edge}', template, first_axis,
                               [point + capacitance for point in points], rows)
            index = end + 1
            continue
        out.append(line)
        if TIMING_TYPE.match(line) and condition:
            out.append(re.sub(r'timing_type.*', f'when : "{EARLY_CONDITION}";', line))
        index += 1
    return out


def rewrite(text, liberty, checks, arrivals, through, clock_slews, slews, form, used):
    """The view's lines in one form: 'single' (late arcs and their early copies), 'early' or
    'late' (that kind of arc alone)."""
    lines = text.split('\n')
    out = []
    pin = None
    capacitance = None
    kind = None
    count = 0
    kinds = ('late', 'early') if form == 'single' else (form,)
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
                for side in kinds:
                    out += with_delays(group, lambda edge, side=side: (pin, edge, side), side, capacitance,
                                       arrivals, clock_slews, OUTPUT_TEMPLATE, liberty,
                                       form == 'single' and side == 'early')
                used['arrivals'].update((pin, edge, side) for edge in ('rise', 'fall') for side in kinds)
                count = end + 1
                continue
            if kind == 'combinational':
                related = [RELATED.match(entry).group(1) for entry in group if RELATED.match(entry)]
                if len(related) != 1 or capacitance is None:
                    fail(f"{liberty}: combinational group of pin {pin} without one related pin or a capacitance")
                for side in kinds:
                    out += with_delays(group, lambda edge, side=side: (related[0], pin, edge, side), side,
                                       capacitance, through, slews, THROUGH_TEMPLATE, liberty,
                                       form == 'single' and side == 'early')
                used['through'].update((related[0], pin, edge, side) for edge in ('rise', 'fall') for side in kinds)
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
                fail(f"{liberty}: pin {pin} {edge} {check} has no figures")
            used['checks'].add(key)
            rows = [[checks[key][(clock, slew)] for slew in slews] for clock in clock_slews]
            out += table_lines(indent, f'{edge}_constraint', TEMPLATE, clock_slews, slews, rows)
            count = end + 1
            continue
        out.append(line)
        count += 1
    return '\n'.join(out)


def templates(clock_slews, slews, arrivals, through):
    loads = sorted({load for values in arrivals.values() for _, load in values})
    text = (f'  lu_table_template({TEMPLATE}) {{\n'
            f'    variable_1 : related_pin_transition;\n'
            f'    variable_2 : constrained_pin_transition;\n'
            f'    index_1("{", ".join(f"{slew:.5f}" for slew in clock_slews)}");\n'
            f'    index_2("{", ".join(f"{slew:.5f}" for slew in slews)}");\n'
            f'  }}\n'
            f'  lu_table_template({OUTPUT_TEMPLATE}) {{\n'
            f'    variable_1 : input_net_transition;\n'
            f'    variable_2 : total_output_net_capacitance;\n'
            f'    index_1("{", ".join(f"{slew:.5f}" for slew in clock_slews)}");\n'
            f'    index_2("{", ".join(f"{load:.5f}" for load in loads)}");\n'
            f'  }}\n')
    if through:
        through_loads = sorted({load for values in through.values() for _, load in values})
        text += (f'  lu_table_template({THROUGH_TEMPLATE}) {{\n'
                 f'    variable_1 : input_net_transition;\n'
                 f'    variable_2 : total_output_net_capacitance;\n'
                 f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");\n'
                 f'    index_2("{", ".join(f"{load:.5f}" for load in through_loads)}");\n'
                 f'  }}\n')
    return text


def main():
    if len(sys.argv) != 3:
        fail("usage: view_arcs.py LIBERTY ARCS")
    liberty, arcs = sys.argv[1:]
    if not liberty.endswith('.lib'):
        fail(f"{liberty}: not a .lib file")
    checks, arrivals, through, clock_slews, slews = read_arcs(arcs)
    with open(liberty) as stream:
        text = stream.read()
    if not TIME_UNIT.search(text):
        fail(f"{liberty}: time unit is not 1ps")
    if TEMPLATE in text or OUTPUT_TEMPLATE in text or THROUGH_TEMPLATE in text \
            or f'when : "{EARLY_CONDITION}"' in text:
        fail(f"{liberty}: already rewritten")
    names = LIBRARY.findall(text)
    if len(names) != 1:
        fail(f"{liberty}: {len(names)} library groups")
    stem = liberty[:-len('.lib')]
    paths = {'single': liberty, 'early': f"{stem}_early.lib", 'late': f"{stem}_late.lib"}
    written = {}
    for form in FORMS:
        used = {'checks': set(), 'arrivals': set(), 'through': set()}
        out = rewrite(text, liberty, checks, arrivals, through, clock_slews, slews, form, used)
        kinds = ('late', 'early') if form == 'single' else (form,)
        unused = sorted(set(checks) - used['checks']) \
            + sorted(key for key in set(arrivals) - used['arrivals'] if key[2] in kinds) \
            + sorted(key for key in set(through) - used['through'] if key[3] in kinds)
        if unused:
            fail(f"{liberty} ({form}): {len(unused)} figures in {arcs} have no group, first {unused[0]}")
        if not used['checks'] or not used['arrivals']:
            fail(f"{liberty} ({form}): no check or no output rewritten")
        anchor = out.find('  lu_table_template(')
        if anchor < 0:
            fail(f"{liberty}: no lu_table_template to place the new ones beside")
        out = out[:anchor] + templates(clock_slews, slews, arrivals, through) + out[anchor:]
        if form != 'single':
            name = os.path.basename(paths[form])[:-len('.lib')]
            out = LIBRARY.sub(lambda match: f"{match.group(1)}{name}{match.group(3)}", out, count=1)
        written[form] = (out, used)
    for form in FORMS:
        with open(paths[form], 'w') as stream:
            stream.write(written[form][0])
    used = written['single'][1]
    print(f"VIEW ARCS {liberty}: {len(used['checks'])} input checks as tables over {len(clock_slews)} clock slews "
          f"({clock_slews[0]:g} to {clock_slews[-1]:g} ps) and {len(slews)} input slews ({slews[0]:g} to {slews[-1]:g} ps), "
          f"{len(used['arrivals']) // 4} outputs with measured late and early arcs over the clock slew and load, "
          f"{len(used['through']) // 4} input-to-output arcs over input slew and load; "
          f"early and late views {paths['early']} and {paths['late']}")


if __name__ == '__main__':
    main()
