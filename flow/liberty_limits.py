#!/usr/bin/env python3
"""Correct a model from write_timing_model and give its pins limits.

Arcs file lines: 'check PIN TIMING_TYPE rise|fall SLEW_PS VALUE_PS' gives that check arc VALUE_PS at
an input slew of SLEW_PS (the arc becomes a table over the pin's slew), and
'delay PIN rise|fall ARRIVAL_PS LOAD_FF PERIOD_PS' shifts the pin's cell_rise or cell_fall tables
to the arrival at LOAD_FF, counted from the launching edge, and 'cap PIN MIN_FF MAX_FF' gives an
input its capacitance range.
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\)')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\).*)$')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*(input|output)\s*;')
BUS = re.compile(r'^\s*bus\("([^"]+)"\)\s*\{')
CAPACITANCE = re.compile(r'^(\s*)capacitance\s*:\s*[0-9.eE+-]+\s*;')


def numbers(text):
    return [float(v) for v in text.replace(' ', '').split(',') if v]


def load_at_slew(index, values, slew):
    if values[0] >= slew:
        return index[0]
    for i in range(1, len(index)):
        if values[i] >= slew:
            return index[i - 1] + (index[i] - index[i - 1]) * (slew - values[i - 1]) / (values[i] - values[i - 1])
    return index[-1]


def value_at(index, values, load):
    i = 1
    while i < len(index) - 1 and index[i] < load:
        i += 1
    return values[i - 1] + (values[i] - values[i - 1]) * (load - index[i - 1]) / (index[i] - index[i - 1])


def read_corrections(path):
    checks, delays, caps = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'check' and len(words) == 6 and words[3] in ('rise', 'fall'):
                checks.setdefault((words[1], words[2], words[3]), []).append((float(words[4]), float(words[5])))
            elif words[0] == 'delay' and len(words) == 6 and words[2] in ('rise', 'fall'):
                delays[(words[1], words[2])] = tuple(float(word) for word in words[3:])
            elif words[0] == 'cap' and len(words) == 4:
                caps[words[1]] = (float(words[2]), float(words[3]))
            else:
                sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
    slews = {tuple(slew for slew, _ in sorted(table)) for table in checks.values()}
    if len(slews) > 1:
        sys.exit(f'{path}: the check tables have different slews')
    return checks, delays, caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('--arcs', required=True)
    parser.add_argument('--slew-limit', type=float, required=True)
    args = parser.parse_args()
    checks, delays, caps = read_corrections(args.arcs)
    with open(args.liberty) as handle:
        lines = handle.read().split('\n')

    # first pass: each output pin's capacitance limit from its transition tables
    limits = {}
    pin = index = table = None
    for line in lines:
        if m := PIN.match(line):
            pin = m.group(1)
        elif m := TABLE.match(line):
            table, index = m.group(1), None
        elif m := INDEX.match(line):
            index = numbers(m.group(1))
        elif (m := VALUES.match(line)) and table in ('rise_transition', 'fall_transition'):
            if index is None:
                sys.exit(f'{args.liberty}: {pin} {table} has no index')
            load = load_at_slew(index, numbers(m.group(2)), args.slew_limit)
            limits[pin] = min(load, limits.get(pin, load))

    # second pass: corrections and limits
    if not limits:
        sys.exit(f'{args.liberty}: no output transition table')
    least = min(limits.values())
    unarced = []
    used = set()
    out = []
    pin = kind = table = index = None
    direction = None
    previous = ""
    shifts = []
    uncorrected = []
    ranged = set()
    for line in lines:
        if line.startswith('  lu_table_template(template_1)') and checks:
            index = ', '.join(f'{slew:g}' for slew, _ in sorted(next(iter(checks.values()))))
            out.extend(['  lu_table_template(constraint_slew) {', '    variable_1 : constrained_pin_transition;',
                        f'    index_1("{index}");', '  }'])
        if BUS.match(line):
            pin, kind, table, direction = None, None, None, None
        elif m := PIN.match(line):
            pin, kind, table, direction = m.group(1), None, None, None
        elif (m := CAPACITANCE.match(line)) and direction == 'input' and table is None:
            # early paths see the loads' smallest input capacitance, late paths their largest
            if pin not in caps:
                sys.exit(f'{args.liberty}: input {pin} has no measured capacitance range')
            low, high = caps[pin]
            out.append(f'{m.group(1)}capacitance : {high:.4f};')
            for edge in ('rise', 'fall'):
                out.append(f'{m.group(1)}{edge}_capacitance : {high:.4f};')
                out.append(f'{m.group(1)}{edge}_capacitance_range ({low:.4f}, {high:.4f});')
            ranged.add(pin)
            previous = line
            continue
        elif m := TYPE.match(line):
            kind = m.group(1)
        elif m := TABLE.match(line):
            table, index = m.group(1), None
            if table in ('rise_constraint', 'fall_constraint'):
                if (pin, kind, table.split('_')[0]) in checks:
                    line = line.replace('(scalar)', '(constraint_slew)')
                else:
                    uncorrected.append((pin, kind, table))
        elif m := INDEX.match(line):
            index = numbers(m.group(1))
        elif (m := DIRECTION.match(line)) and pin is not None and PIN.match(previous):
            direction = m.group(2)
            out.append(line)
            if m.group(2) == 'input':
                out.append(f'{m.group(1)}max_transition : {args.slew_limit:g};')
            else:
                # an output without an arc (a tied pin) gets the least limit of the others
                if pin not in limits:
                    unarced.append(pin)
                out.append(f'{m.group(1)}max_capacitance : {limits.get(pin, least):.3f};')
            previous = line
            continue
        elif m := VALUES.match(line):
            key = None
            delta = None
            values = numbers(m.group(2))
            if table in ('rise_constraint', 'fall_constraint'):
                key = ('check', pin, kind, table.split('_')[0])
                if key[1:] in checks:
                    points = sorted(checks[key[1:]])
                    out.append(m.group(1).replace('values("', 'index_1("') + ', '.join(f'{v:g}' for v, _ in points) + '");')
                    line = m.group(1) + ', '.join(f'{v:.5f}' for _, v in points) + m.group(3)
                    used.add(key)
                    out.append(line)
                    previous = line
                    continue
            elif table in ('cell_rise', 'cell_fall'):
                key = ('delay', pin, table.split('_')[1])
                if key[1:] in delays:
                    if index is None or len(index) != len(values) or len(index) < 2:
                        sys.exit(f'{args.liberty}: {pin} {table} has no usable index')
                    arrival, load, period = delays[key[1:]]
                    launch = period / 2 if kind == 'falling_edge' else 0.0
                    delta = arrival - launch - value_at(index, values, load)
                    shifts.append(delta)
            if key is not None and delta is not None:
                values = ','.join(f'{v + delta:.5f}' for v in values)
                line = m.group(1) + values + m.group(3)
                used.add(key)
        out.append(line)
        previous = line

    if uncorrected:
        sys.exit(f'{args.liberty}: check arcs without a measured table {uncorrected[:5]}')
    missing = [k for k in [('check',) + k for k in checks] + [('delay',) + k for k in delays] if k not in used]
    if missing:
        sys.exit(f'{args.liberty}: no arc for corrections {missing[:5]}')
    unranged = sorted(set(caps) - ranged)
    if unranged:
        sys.exit(f'{args.liberty}: capacitance ranges for pins that are no input with a capacitance {unranged[:5]}')
    with open(args.liberty, 'w') as handle:
        handle.write('\n'.join(out))
    span = f' ({min(shifts):+.1f} to {max(shifts):+.1f} ps)' if shifts else ''
    print(f'liberty_limits: {args.liberty}: {len(checks)} check and {len(shifts)} delay corrections{span}, '
          f'{len(limits)} output capacitance limits, {len(unarced)} outputs without an arc at {least:.3f}, '
          f'{len(ranged)} input capacitance ranges')


if __name__ == '__main__':
    main()
