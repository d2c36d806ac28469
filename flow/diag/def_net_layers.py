"""Routed length per layer of DEF nets whose names match the given globs."""
import fnmatch
import re
import sys

path, patterns = sys.argv[1], sys.argv[2].split(',')
text = open(path).read()
nets = text[text.index('\nNETS '):text.index('END NETS')]
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
for entry in nets.split(';\n'):
    match = re.match(r'\s*- (\S+)', entry)
    if not match:
        continue
    name = match.group(1).replace('\\', '')
    if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
        continue
    lengths = {}
    for segment in re.findall(r'(?:ROUTED|NEW) (M\d+)([^\n]*)', entry):
        layer, rest = segment
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', rest)
        previous = None
        for x, y in points:
            x = previous[0] if x == '*' else int(x)
            y = previous[1] if y == '*' else int(y)
            if previous:
                lengths[layer] = lengths.get(layer, 0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
    print(name, ', '.join(f'{layer} {length:.1f}' for layer, length in sorted(lengths.items())))
