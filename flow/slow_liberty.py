#!/usr/bin/env python3
"""Run-time copy of the kit's slow RVT SIMPLE library for two-corner sessions.

The kit's fast RVT SIMPLE library gives XOR2, XNOR2 and HA cells an
unconditional non-unate arc beside the conditional ones. The slow library has
no such arc, so OpenSTA cannot map it (STA-1111) and the fast corner of a
two-corner session never uses it, while sign-off, which loads the fast
library alone, does. This copy adds the arc to the slow library so that the
fast corner maps it. Its slow tables take, point by point, the smaller value
of the cell's conditional arcs from the same pin, so the arc never sets a
maximum delay or slew at the slow corner, and only makes slow-corner minimum
delays a little more pessimistic.

usage: slow_liberty.py SLOW.lib.gz FAST.lib.gz OUTPUT.lib
"""
import gzip
import re
import sys


def groups(lines):
    """(cell, pin, related pin, start, end) of each timing group"""
    found = []
    cell = pin = None
    for index, line in enumerate(lines):
        if line.startswith('  cell ('):
            cell = line.split('(')[1].split(')')[0]
        elif line.startswith('    pin ('):
            pin = line.split('(')[1].split(')')[0]
        elif line == '      timing () {':
            end = lines.index('      }', index)
            related = re.search(r'related_pin : "(\w+)"', '\n'.join(lines[index:end])).group(1)
            found.append((cell, pin, related, index, end))
    return found


def unconditional(lines, start, end):
    text = '\n'.join(lines[start:end])
    return 'timing_sense : non_unate;' in text and 'when :' not in text


def values(line):
    return [float(number) for number in re.findall(r'-?[\d.]+(?:e-?\d+)?', line)]


slow_path, fast_path, target = sys.argv[1:4]
slow = gzip.open(slow_path, 'rt').read().split('\n')
fast = gzip.open(fast_path, 'rt').read().split('\n')

# Unconditional arcs of the fast library that the slow one lacks
slow_groups = groups(slow)
present = {(cell, pin, related) for cell, pin, related, start, end in slow_groups
           if unconditional(slow, start, end)}
wanted = {(cell, pin, related) for cell, pin, related, start, end in groups(fast)
          if unconditional(fast, start, end)} - present

# Each new arc follows the last conditional arc of its pin
additions = {}
for key in sorted(wanted):
    arcs = [(start, end) for cell, pin, related, start, end in slow_groups if (cell, pin, related) == key]
    if len(arcs) < 2:
        sys.exit(f'slow_liberty: {key} has {len(arcs)} conditional arcs in {slow_path}')
    first = slow[arcs[0][0]:arcs[0][1] + 1]
    others = [slow[start:end + 1] for start, end in arcs[1:]]
    if any(len(other) != len(first) for other in others):
        sys.exit(f'slow_liberty: the arcs of {key} differ in shape in {slow_path}')
    copy = []
    for row, line in enumerate(first):
        if re.match(r'\s+(when|sdf_cond) :', line):
            continue
        line = re.sub(r'(timing_sense : )\w+', r'\1non_unate', line)
        if re.match(r'\s+"[-\d.e, ]+"', line):
            rows = [values(line)] + [values(other[row]) for other in others]
            low = [min(column) for column in zip(*rows)]
            ending = line[line.rindex('"') + 1:]
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + '"' + ', '.join(f'{value:g}' for value in low) + '"' + ending
        copy.append(line)
    additions[arcs[-1][1]] = copy

output = []
for index, line in enumerate(slow):
    output.append(line)
    output.extend(additions.get(index, []))
with open(target, 'w') as handle:
    handle.write('\n'.join(output))
print(f'slow_liberty: {len(additions)} non-unate arcs added, written to {target}')
