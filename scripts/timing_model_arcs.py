"""Lists the arcs of a block timing model by port: python3 scripts/timing_model_arcs.py MODEL.lib"""
import re
import sys

text = open(sys.argv[1]).read()


def group_end(start):
    """Index of the brace that closes the group whose opening brace is at start."""
    depth = 0
    for end in range(start, len(text)):
        if text[end] == '{':
            depth += 1
        elif text[end] == '}':
            depth -= 1
            if depth == 0:
                return end
    raise SystemExit('unbalanced braces in %s' % sys.argv[1])


# pins and buses of the cell, with their arcs
arcs = {}
direction = {}
for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
    name = match.group(2)
    body = text[match.end():group_end(match.end() - 1)]
    if match.group(1) == 'bus' or name in direction:
        continue
    found = re.search(r'direction\s*:\s*(\w+)', body)
    if found is None:
        continue
    direction[name] = found.group(1)
    arcs[name] = []
    for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
        start = match.end() + timing.end() - 1
        group = text[start:group_end(start)]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
        kind = re.search(r'timing_type\s*:\s*(\w+)', group)
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        rows = [len(values.split(',')) for values in re.findall(r'values\s*\(\s*"([^"]*)"', group)]
        arcs[name].append((related.group(1) if related else '-', kind.group(1) if kind else 'combinational',
                           when.group(1) if when else '', min(rows) if rows else 0))

# what each port has
# An arc is named by its type, its table points and, where it has one, its condition.
clocks = sorted({related for port in arcs for related, kind, when, points in arcs[port]
                 if kind.startswith(('setup', 'hold', 'rising', 'falling'))})
print('%-22s %-7s %s' % ('port', 'dir', 'arcs'))
counts = {'input': 0, 'setup': 0, 'hold': 0, 'output': 0, 'clock to output': 0, 'conditioned': 0}
points = {'setup': set(), 'hold': set(), 'clock to output': set()}
for port in sorted(arcs):
    kinds = [kind for related, kind, when, size in arcs[port]]
    if direction[port] == 'input' and port not in clocks:
        counts['input'] += 1
        counts['setup'] += any(kind.startswith('setup') for kind in kinds)
        counts['hold'] += any(kind.startswith('hold') for kind in kinds)
    if direction[port] == 'output':
        counts['output'] += 1
        counts['clock to output'] += any(kind in ('rising_edge', 'falling_edge') for kind in kinds)
    names = []
    for related, kind, when, size in sorted(set(arcs[port])):
        counts['conditioned'] += when != ''
        for check in points:
            if kind.startswith(check.split()[0]) or (check == 'clock to output' and kind.endswith('_edge')):
                points[check].add(size)
        names.append(kind + ('[%d]' % size if size > 1 else '') + (' when ' + when if when else ''))
    related = sorted({related for related, kind, when, size in arcs[port]})
    print('%-22s %-7s %s' % (port, direction[port], ', '.join(names) + (' from ' + ','.join(related) if related else '')
                             or 'none'))
print('clock pins: ' + ' '.join(clocks))
print('inputs %(input)d, with setup %(setup)d, with hold %(hold)d; outputs %(output)d, with clock to output '
      '%(clock to output)d; arcs with a condition %(conditioned)d' % counts)
print('table points: ' + '; '.join('%s %s' % (check, ', '.join(str(size) for size in sorted(points[check])) or 'none')
                                   for check in points))
