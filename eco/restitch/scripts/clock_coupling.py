#!/usr/bin/env python3
"""Coupling capacitance of every clock net before and after an ECO.

Reads the clock nets (USE CLOCK) from the edited layout's DEF and the total
coupling capacitance that each one's section of an extracted SPEF lists,
in the start's extraction and in the edited layout's, both from the same
extractor and rules. Writes one line per clock net whose coupling changed
and a summary. Fails when a clock net is missing from either SPEF, when a
SPEF line of a clock net's capacitance section can't be read, or when the
largest increase exceeds --max (fF), where one is given.
"""
import argparse
import re
import sys


def clock_nets(def_path):
    nets = set()
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1).replace('\\', '')
            if name and '+ USE CLOCK' in line:
                nets.add(name)
    if not nets:
        sys.exit(f'clock coupling: FAIL, no clock net in {def_path}')
    return nets


def coupling(spef_path, wanted):
    """Total coupling (fF) and total capacitance (fF) per wanted net."""
    names = {}
    unit = None
    result = {}
    current = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                parts = line.split()
                scale = {'PF': 1e3, 'FF': 1.0}.get(parts[2].upper())
                if scale is None:
                    sys.exit(f'clock coupling: FAIL, unit {parts[2]} in {spef_path}')
                unit = float(parts[1]) * scale
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2).replace('\\', '')
                    continue
                if line.strip() and not line.startswith('*'):
                    continue
                if line.startswith('*D_NET') or line.startswith('*PORTS') or line.startswith('*POWER') or line.startswith('*GROUND'):
                    section = None
            if line.startswith('*D_NET'):
                parts = line.split()
                net = names.get(parts[1], parts[1].replace('\\', ''))
                current = net if net in wanted else None
                if current:
                    result[current] = [0.0, float(parts[2]) * unit]
                section = 'net'
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES') or line.startswith('*END'):
                section = 'net'
                if line.startswith('*END'):
                    current = None
                continue
            if section == 'cap' and line.strip():
                parts = line.split()
                if len(parts) == 4:
                    result[current][0] += float(parts[3]) * unit
                elif len(parts) != 3:
                    sys.exit(f'clock coupling: FAIL, unread line in {spef_path}: {line.strip()}')
    if unit is None:
        sys.exit(f'clock coupling: FAIL, no *C_UNIT in {spef_path}')
    missing = sorted(wanted - set(result))
    if missing:
        sys.exit(f'clock coupling: FAIL, {len(missing)} clock nets missing from {spef_path}, such as {missing[0]}')
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--base', required=True, help='SPEF of the start')
    parser.add_argument('--edited', required=True, help='SPEF of the edited layout')
    parser.add_argument('--report', required=True)
    parser.add_argument('--max', type=float, help='largest coupling increase allowed on any clock net (fF)')
    args = parser.parse_args()
    nets = clock_nets(args.def_path)
    base = coupling(args.base, nets)
    edited = coupling(args.edited, nets)
    changed = sorted(((edited[n][0] - base[n][0], n) for n in nets if abs(edited[n][0] - base[n][0]) >= 0.0005),
                     reverse=True)
    worst = max((delta for delta, _ in changed), default=0.0)
    with open(args.report, 'w') as out:
        out.write(f'# Coupling of each clock net (fF): {args.base} against {args.edited}\n')
        out.write(f'{"net":60s} {"before":>9s} {"after":>9s} {"change":>9s} {"total after":>12s}\n')
        for delta, net in changed:
            out.write(f'{net:60s} {base[net][0]:9.3f} {edited[net][0]:9.3f} {delta:+9.3f} {edited[net][1]:12.3f}\n')
        summary = (f'clock coupling: {len(nets)} clock nets, {len(changed)} changed, '
                   f'largest increase {worst:+.3f} fF, sum of changes {sum(d for d, _ in changed):+.3f} fF')
        out.write(summary + '\n')
    print(summary)
    if args.max is not None and worst > args.max:
        print(f'clock coupling: FAIL, {changed[0][1]} gains {worst:.3f} fF, more than {args.max} fF')
        return 1
    print('clock coupling: PASS' if args.max is not None else 'clock coupling: reported')
    return 0


if __name__ == '__main__':
    sys.exit(main())
