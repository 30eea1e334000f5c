#!/usr/bin/env python3
"""Compare the paths that scripts/parasitic_gap.tcl reported under several views.

parasitic_gap.py SIDE REFERENCE VIEW [VIEW ...]

Each argument after SIDE (setup or hold) is a run prefix, with .tsv and .rpt
beside it, and every run must hold the same endpoints in the same order.
Differences are the view minus the reference, in ps. A positive slack
difference means the view is optimistic. Exits with 1 when a file is
missing, a path cannot be parsed or the endpoint lists differ (tried with a
report cut short).
"""

import csv
import math
import os
import re
import sys

PIN = re.compile(r'^(?P<edge>[\^v]) (?P<name>\S+)(?: \((?P<cell>[^)]*)\))?$')


def fail(text):
    print(f'ERROR: {text}')
    sys.exit(1)


def numbers(tokens):
    values = []
    for token in tokens:
        try:
            values.append(float(token))
        except ValueError:
            break
    return values, tokens[len(values):]


def parse_path(text):
    start = re.search(r'^Startpoint: (\S+)', text, re.M)
    if not start:
        fail('a path without a startpoint')
    start = start.group(1)
    body = text.split('-' * 20, 1)
    if len(body) < 2:
        fail(f'no table in the path from {start}')
    path = {'start': start, 'stages': [], 'launch': None, 'edge': None}
    section = 'launch'
    previous = None
    last_pin_time = 0.0
    for line in body[1].splitlines():
        values, rest = numbers(line.split())
        words = ' '.join(rest)
        if not values and not words or set(line.strip()) == {'-'}:
            continue
        time = values[-1] if values else None
        delay = values[-2] if len(values) >= 2 else 0.0
        if words == 'data arrival time':
            if section == 'data':
                path['arrival'] = time
                section = 'capture'
            continue
        if words.startswith('clock ') and words.endswith('edge)'):
            if section == 'capture':
                path['edge'] = time
            continue
        if re.sub(r'^[\^v] ', '', words) in ('input external delay', 'output external delay'):
            if section == 'launch':
                path['launch'] = last_pin_time
                section = 'data'
            continue
        for label, key in (('clock reconvergence pessimism', 'crpr'), ('library setup time', 'check'),
                           ('library hold time', 'check'), ('clock uncertainty', 'uncertainty'),
                           ('data required time', 'required')):
            if words == label and section == 'capture':
                path[key] = delay if key != 'required' else time
        if words.startswith('slack'):
            path['slack'] = time
        match = PIN.match(words)
        if not match:
            continue
        name = match.group('name')
        instance = name.rsplit('/', 1)[0] if '/' in name else None
        if match.group('cell') == 'in':
            kind = 'port'
        elif previous is not None and instance == previous:
            kind = 'cell'
        else:
            kind = 'net'
        path['stages'].append((section, name, kind, delay))
        if section == 'launch' and instance == start:
            path['launch'] = time
            section = 'data'
        previous = instance
        last_pin_time = time
        if section == 'capture':
            path['capture'] = time - (path['edge'] or 0.0)
    for key in ('arrival', 'slack'):
        if key not in path:
            fail(f'no {key} in the path from {start}')
    if path['launch'] is None:
        path['launch'] = 0.0
    path['end'] = next((name for section, name, kind, delay in reversed(path['stages']) if section == 'data'), None)
    sums = {}
    for section, name, kind, delay in path['stages']:
        sums[(section, kind)] = sums.get((section, kind), 0.0) + delay
    path['sums'] = sums
    return path


def load(prefix):
    for suffix in ('.tsv', '.rpt'):
        if not os.path.exists(prefix + suffix):
            fail(f'no file {prefix}{suffix}')
    with open(prefix + '.tsv') as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    with open(prefix + '.rpt') as handle:
        chunks = [chunk for chunk in re.split(r'(?=^Startpoint: )', handle.read(), flags=re.M) if chunk.strip()]
    if len(chunks) != len(rows):
        fail(f'{prefix}: {len(rows)} endpoints but {len(chunks)} reported paths')
    paths = [parse_path(chunk) for chunk in chunks]
    for row, path in zip(rows, paths):
        if path['end'] != row['endpoint']:
            fail(f'{prefix}: report of {row["endpoint"]} ends at {path["end"]}')
        path['row'] = row
    return paths


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ('setup', 'hold'):
        fail('usage: parasitic_gap.py setup|hold REFERENCE VIEW [VIEW ...]')
    side = sys.argv[1]
    reference = load(sys.argv[2])
    views = [(prefix, load(prefix)) for prefix in sys.argv[3:]]
    for prefix, paths in views:
        if [path['row']['endpoint'] for path in paths] != [path['row']['endpoint'] for path in reference]:
            fail(f'{prefix} holds other endpoints than {sys.argv[2]}')

    print(f'{side}: {len(reference)} endpoints, reference {os.path.basename(sys.argv[2])}')
    print(f'reference worst endpoint slack {min(float(p["row"]["worst_slack"]) for p in reference):.3f} ps')
    quantities = [
        ('endpoint slack', lambda p: float(p['row']['worst_slack'])),
        ('path slack', lambda p: p['slack']),
        ('data arrival', lambda p: p['arrival']),
        ('launch clock', lambda p: p['launch']),
        ('capture clock', lambda p: p['capture']),
        ('data path', lambda p: p['arrival'] - p['launch']),
        ('launch clock cells', lambda p: p['sums'].get(('launch', 'cell'), 0.0)),
        ('launch clock nets', lambda p: p['sums'].get(('launch', 'net'), 0.0)),
        ('data cells', lambda p: p['sums'].get(('data', 'cell'), 0.0)),
        ('data nets', lambda p: p['sums'].get(('data', 'net'), 0.0)),
        ('capture clock cells', lambda p: p['sums'].get(('capture', 'cell'), 0.0)),
        ('capture clock nets', lambda p: p['sums'].get(('capture', 'net'), 0.0)),
        ('check time', lambda p: p.get('check', 0.0)),
        ('pessimism removed', lambda p: p.get('crpr', 0.0)),
    ]
    for prefix, paths in views:
        name = os.path.basename(prefix)
        print(f'\n{name} minus reference (ps): worst endpoint slack '
              f'{min(float(p["row"]["worst_slack"]) for p in paths):.3f} ps')
        print(f'{"quantity":22s} {"min":>8s} {"median":>8s} {"p90":>8s} {"p95":>8s} {"max":>8s} {"mean":>8s}')
        for label, value in quantities:
            gaps = [value(view) - value(ref) for view, ref in zip(paths, reference)]
            print(f'{label:22s} {min(gaps):8.2f} {percentile(gaps, 0.5):8.2f} {percentile(gaps, 0.9):8.2f} '
                  f'{percentile(gaps, 0.95):8.2f} {max(gaps):8.2f} {sum(gaps) / len(gaps):8.2f}')
        same = sum(1 for view, ref in zip(paths, reference) if view['row']['worst_start'] == ref['row']['worst_start'])
        print(f'same worst startpoint on {same} of {len(paths)} endpoints')

    # Endpoint table
    table = sys.argv[2] + f'.{side}_gap.tsv'
    with open(table, 'w') as handle:
        header = ['endpoint', 'startpoint', 'slack_ref', 'arrival_ref', 'launch_ref', 'capture_ref']
        for prefix, _ in views:
            name = os.path.basename(prefix)
            header += [f'slack_{name}', f'd_slack_{name}', f'd_arrival_{name}', f'd_launch_{name}', f'd_capture_{name}']
        handle.write('\t'.join(header) + '\n')
        for index, ref in enumerate(reference):
            row = [ref['row']['endpoint'], ref['row']['startpoint'], f'{float(ref["row"]["worst_slack"]):.3f}',
                   f'{ref["arrival"]:.3f}', f'{ref["launch"]:.3f}', f'{ref["capture"]:.3f}']
            for _, paths in views:
                view = paths[index]
                row += [f'{float(view["row"]["worst_slack"]):.3f}',
                        f'{float(view["row"]["worst_slack"]) - float(ref["row"]["worst_slack"]):.3f}',
                        f'{view["arrival"] - ref["arrival"]:.3f}', f'{view["launch"] - ref["launch"]:.3f}',
                        f'{view["capture"] - ref["capture"]:.3f}']
            handle.write('\t'.join(row) + '\n')
    print(f'\nendpoint table: {table}')

    # Stage by stage on the worst paths
    for prefix, paths in views:
        name = os.path.basename(prefix)
        for index in range(min(3, len(reference))):
            ref, view = reference[index], paths[index]
            print(f'\n{name}: {ref["row"]["startpoint"]} to {ref["row"]["endpoint"]}, stages that moved by 0.5 ps or more')
            delays = {}
            for section, pin, kind, delay in view['stages']:
                delays.setdefault((section, pin), delay)
            missing = 0
            for section, pin, kind, delay in ref['stages']:
                if (section, pin) not in delays:
                    missing += 1
                    continue
                gap = delays[(section, pin)] - delay
                if abs(gap) >= 0.5:
                    print(f'  {section:8s} {kind:5s} {pin:70s} {delay:8.2f} {delays[(section, pin)]:8.2f} {gap:+7.2f}')
            if missing:
                print(f'  {missing} stages of the reference path are not in this view')


if __name__ == '__main__':
    main()
