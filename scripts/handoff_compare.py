#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py : read-back comparisons of the hand-off views
# ==============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
NUMBERS = re.compile(r'"([^"]*)"')

CHECK_TYPES = {'setup_rising': ('setup', 'rise'), 'setup_falling': ('setup', 'fall'),
               'hold_rising': ('hold', 'rise'), 'hold_falling': ('hold', 'fall')}
EDGE_TYPES = {'rising_edge': 'rise', 'falling_edge': 'fall'}
IGNORED_TYPES = {'min_clock_tree_path', 'max_clock_tree_path'}


class Unparsed(Exception):
    pass


def numbers(text):
    quoted = NUMBERS.findall(text)
    if not quoted:
        raise ValueError(text)
    return [float(value) for chunk in quoted for value in chunk.split(',') if value.strip()]


def interpolate(axis, values, x):
    if len(values) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Arcs and pin capacitances of the model's cell; every line must parse."""
    stack = []
    arcs = {}
    capacitances = {}
    timing = None
    table = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f'{path}:{number}'
        if not line.strip():
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == 'timing':
                timing = {'tables': {}}
            elif timing is not None:
                table = {'kind': kind}
            continue
        if CLOSE.match(line):
            if not stack:
                raise Unparsed(f'{where}: unmatched brace')
            kind, name = stack.pop()
            if kind == 'timing':
                pin = next((n for k, n in reversed(stack) if k == 'pin'), None)
                store_timing(arcs, pin, timing, where)
                timing = None
            elif timing is not None and table is not None:
                timing['tables'][table['kind']] = table
                table = None
            continue
        attribute = COMPLEX.match(line) or SIMPLE.match(line)
        if not attribute:
            raise Unparsed(f'{where}: cannot parse "{line.strip()}"')
        key, value = attribute.groups()
        if table is not None:
            try:
                if key == 'index_1':
                    table['axis'] = numbers(value)
                elif key == 'values':
                    table['values'] = numbers(value)
                else:
                    raise ValueError(key)
            except ValueError:
                raise Unparsed(f'{where}: cannot parse "{line.strip()}"')
        elif timing is not None:
            timing[key] = value.strip('"')
        elif stack and stack[-1][0] == 'pin' and key == 'capacitance':
            capacitances[stack[-1][1]] = float(value)
    if stack:
        raise Unparsed(f'{path}: {len(stack)} groups left open')
    return arcs, capacitances


def store_timing(arcs, pin, timing, where):
    kind = timing.get('timing_type')
    if pin is None or kind is None:
        raise Unparsed(f'{where}: timing group without pin or timing_type')
    if kind in IGNORED_TYPES:
        return
    clock = timing.get('related_pin')
    if kind in CHECK_TYPES:
        check, edge = CHECK_TYPES[kind]
        for rf in ('rise', 'fall'):
            table = timing['tables'].get(f'{rf}_constraint')
            if table:
                arcs[(check, pin, clock, edge, rf)] = ('scalar', table['values'][0])
    elif kind in EDGE_TYPES:
        for rf in ('rise', 'fall'):
            table = timing['tables'].get(f'cell_{rf}')
            if table:
                arcs[('output', pin, clock, EDGE_TYPES[kind], rf)] = (table.get('axis'), table['values'])
    else:
        raise Unparsed(f'{where}: timing_type {kind} is not compared')


# ------------------------------------------------------------------------------
# Flat report and SDC
# ------------------------------------------------------------------------------

def read_flat(path):
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in ('setup', 'hold', 'output') \
                or words[3] not in ('rise', 'fall') or words[4] not in ('rise', 'fall'):
            raise Unparsed(f'{path}:{number}: cannot parse "{line.strip()}"')
        try:
            arcs[tuple(words[:5])] = float(words[5])
        except ValueError:
            raise Unparsed(f'{path}:{number}: cannot parse "{line.strip()}"')
    if not arcs:
        raise Unparsed(f'{path}: no arc')
    return arcs


def sdc_loads(path):
    loads = {}
    pattern = re.compile(r'^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]\s*$')
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    return loads


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def model_value(arc, load):
    axis, values = arc
    if axis == 'scalar':
        return values
    return interpolate(axis, values, load) if axis else values[0]


# A timer adds the model's output pin capacitance, which is the port net's
# own load, to the load on the pin, so the tables are read at both together.
def compare_arcs(options):
    model, capacitances = read_liberty(options.lib)
    flat = read_flat(options.flat)
    loads = sdc_loads(options.sdc)
    threshold = options.threshold_ps / 1000
    faults = []
    worst = (0.0, None)
    for key in sorted(flat.keys() | model.keys()):
        if key not in model:
            faults.append(f'{" ".join(key)}: no arc in {options.lib}')
            continue
        if key not in flat:
            faults.append(f'{" ".join(key)}: arc in {options.lib} but no flat path')
            continue
        if key[0] == 'output' and (key[1] not in loads or key[1] not in capacitances):
            faults.append(f'{key[1]}: no set_load in {options.sdc} or no capacitance in {options.lib}')
            continue
        load = loads.get(key[1], 0.0) + capacitances.get(key[1], 0.0)
        value = model_value(model[key], load)
        difference = value - flat[key]
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > threshold:
            faults.append(f'{" ".join(key)}: model {value:.5f} ns, flat {flat[key]:.5f} ns, '
                          f'{difference * 1000:+.1f} ps')
    kinds = {kind: sum(1 for key in flat if key[0] == kind) for kind in ('setup', 'hold', 'output')}
    where = ' '.join(worst[1]) if worst[1] else 'none'
    print(f'handoff: {Path(options.lib).name} against flat timing, {kinds["setup"]} setup, '
          f'{kinds["hold"]} hold and {kinds["output"]} clock-to-output arcs, largest difference '
          f'{worst[0] * 1000:+.1f} ps ({where}), limit {options.threshold_ps:g} ps')
    if options.derated:
        derated = read_flat(options.derated)
        spread = max(((model_value(model[key], loads.get(key[1], 0.0) + capacitances.get(key[1], 0.0))
                       - derated[key], key) for key in derated if key in model),
                     key=lambda item: abs(item[0]))
        print(f'handoff: {Path(options.lib).name} against flat timing with the derates, largest difference '
              f'{spread[0] * 1000:+.1f} ps ({" ".join(spread[1])}), not judged')
    for fault in faults[:20]:
        print(f'handoff: {fault}')
    if faults:
        print(f'handoff: {Path(options.lib).name} FAILED, {len(faults)} faults')
        return 1
    return 0


def compare_slack(options):
    figures = {}
    for path in options.reports:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 5 or words[2] not in ('setup', 'hold'):
                raise Unparsed(f'{path}:{number}: cannot parse "{line.strip()}"')
            figures[tuple(words[:3])] = (float(words[3]), words[4])
    faults = 0
    for mode in options.modes:
        for kind in ('setup', 'hold'):
            sides = [figures.get((side, mode, kind)) for side in ('database', 'views')]
            if None in sides:
                print(f'handoff: {mode} {kind}: no figure from the {"database" if sides[0] is None else "views"}')
                faults += 1
                continue
            difference = sides[1][0] - sides[0][0]
            if options.not_judged:
                verdict = 'not judged'
            else:
                verdict = 'ok' if abs(difference) <= options.threshold_ps / 1000 else 'FAILED'
                faults += verdict != 'ok'
            print(f'handoff: regen_{mode}.sdc {kind} at {options.corner}, database {sides[0][0]:.4f} ns, '
                  f'views {sides[1][0]:.4f} ns, difference {difference * 1000:+.1f} ps {verdict}')
    return 1 if faults else 0


# A standalone view sources nothing and names no path of this machine.
def check_sdc(options):
    faults = 0
    hazards = [(re.compile(r'^\s*source\b'), 'sources a file'),
               (re.compile(r'(^|[\s{"\[])(/|~/)[A-Za-z_]'), 'names an absolute path'),
               (re.compile(r'\$(::)?env\b|\$\{?::'), 'reads a variable of the session'),
               (re.compile(r'\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b'), 'calls a procedure of the project')]
    for path in options.sdc:
        lines = Path(path).read_text().splitlines()
        found = 0
        for number, line in enumerate(lines, 1):
            for pattern, problem in hazards:
                if pattern.search(line):
                    print(f'handoff: {path}:{number} {problem}: {line.strip()[:120]}')
                    found += 1
        commands = sum(1 for line in lines if re.match(r'^[a-z_]+\s', line))
        if found:
            print(f'handoff: {Path(path).name} FAILED, {found} faults')
        else:
            print(f'handoff: {Path(path).name} stands alone, {commands} commands')
        faults += found
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    arcs = commands.add_parser('arcs')
    arcs.add_argument('--lib', required=True)
    arcs.add_argument('--flat', required=True)
    arcs.add_argument('--sdc', required=True)
    arcs.add_argument('--derated')
    arcs.add_argument('--threshold-ps', type=float, required=True)
    slack = commands.add_parser('slack')
    slack.add_argument('--corner', required=True)
    slack.add_argument('--modes', nargs='+', required=True)
    slack.add_argument('--threshold-ps', type=float, required=True)
    slack.add_argument('--not-judged', action='store_true')
    slack.add_argument('reports', nargs='+')
    sdc = commands.add_parser('sdc')
    sdc.add_argument('sdc', nargs='+')
    options = parser.parse_args()
    try:
        return {'arcs': compare_arcs, 'slack': compare_slack, 'sdc': check_sdc}[options.command](options)
    except (Unparsed, OSError) as problem:
        print(f'handoff: {problem}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
