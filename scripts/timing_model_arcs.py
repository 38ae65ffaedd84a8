"""Lists the arcs of a block timing model by port: python3 scripts/timing_model_arcs.py MODEL.lib"""
import re
import sys

text = open(sys.argv[1]).read()

# pins and buses of the cell, with their arcs
arcs = {}
direction = {}
position = 0
for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
    name = match.group(2)
    depth = 0
    end = match.end() - 1
    while True:
        character = text[end]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth == 0:
                break
        end += 1
    body = text[match.end():end]
    if match.group(1) == 'bus' or name in direction:
        continue
    found = re.search(r'direction\s*:\s*(\w+)', body)
    if found is None:
        continue
    direction[name] = found.group(1)
    arcs[name] = []
    for timing in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing.group(1))
        kind = re.search(r'timing_type\s*:\s*(\w+)', timing.group(1))
        arcs[name].append((related.group(1) if related else '-', kind.group(1) if kind else 'combinational'))

# what each port has
clocks = sorted({related for port in arcs for related, kind in arcs[port] if kind.startswith(('setup', 'hold', 'rising', 'falling'))})
print('%-22s %-7s %s' % ('port', 'dir', 'arcs'))
counts = {'input': 0, 'setup': 0, 'hold': 0, 'output': 0, 'clock to output': 0}
for port in sorted(arcs):
    kinds = sorted({kind for related, kind in arcs[port]})
    related = sorted({related for related, kind in arcs[port]})
    if direction[port] == 'input' and port not in clocks:
        counts['input'] += 1
        counts['setup'] += any(kind.startswith('setup') for kind in kinds)
        counts['hold'] += any(kind.startswith('hold') for kind in kinds)
    if direction[port] == 'output':
        counts['output'] += 1
        counts['clock to output'] += any(kind in ('rising_edge', 'falling_edge') for kind in kinds)
    print('%-22s %-7s %s' % (port, direction[port], ' '.join(kinds) + (' from ' + ','.join(related) if related else '') or 'none'))
print('clock pins: ' + ' '.join(clocks))
print('inputs %(input)d, with setup %(setup)d, with hold %(hold)d; outputs %(output)d, with clock to output %(clock to output)d' % counts)
