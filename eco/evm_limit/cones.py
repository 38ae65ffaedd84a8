"""Lists the logic that the patched RTL adds to the released netlist, as a Tcl file for eco.tcl.

python3 eco/evm_limit/cones.py PATCHED_NETLIST RELEASED_NETLIST OUTPUT.tcl

The patched netlist is the patched RTL synthesized by the released script. Registers that the released
netlist lacks are new, and so are the nets that the patch keeps by name (limit_*). The script copies
the fan-in of each new register's data and clock enable, and of each kept net, back to the registers,
macros and ports of the released netlist and to its nets that carry an RTL signal by name, where the
patch leaves that signal's logic as it was, and writes every cell, its connections and the new
registers to the output, which eco.tcl reads. A copied cone that reaches anything else stops it.
"""
import re
import sys

patched_path, released_path, output_path = sys.argv[1:4]

# ports that drive a net, by cell kind
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
KEPT_NET = re.compile(r'^u_axil_registers\.limit_\w+(\[\d+\])?$')

# RTL signals whose logic the patch changes, so their released nets can't start a cone
CHANGED_NET = re.compile(r'^u_axil_registers\.(irq_status_next|irq_enable_next)\[')


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+qam_analyzer\b(.*?)\bendmodule\b', text, re.S).group(1)
    cells = {}
    aliases = []
    ports = {}
    wires = set()
    for match in re.finditer(r'^\s*wire\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;', module, re.M):
        wires.add(unescape(match.group(2)))
    for match in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;', module, re.M):
        direction, width, name = match.groups()
        name = unescape(name)
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports['%s[%d]' % (name, bit)] = direction
        else:
            ports[name] = direction
    # part selects and concatenations join output ports only, which no cone reaches
    for match in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', module, re.M):
        if re.search(r'[:{]', match.group(0)):
            continue
        aliases.append((net_name(match.group(1)), net_name(match.group(2))))
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
    for match in instance.finditer(module):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'reg'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)', body, re.S):
            connection = pin.group(2)
            if connection.startswith('{'):
                # a macro's bus, most significant bit first
                bits = [bit for bit in connection.strip('{} ').split(',')]
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin.group(1), len(bits) - 1 - index)] = net_name(bit)
            elif connection:
                pins[pin.group(1)] = net_name(connection)
        cells[unescape(name)] = (master, pins)
    return cells, aliases, ports, wires


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d+'[hbd][0-9a-fA-FxXzZ]+", text):
        value = int(re.sub(r"\d+'[hbd]", '', text).replace('x', '0').replace('X', '0'), 16 if "'h" in text else 2 if "'b" in text else 10)
        return 'constant:%d' % value
    if text.startswith('\\'):
        match = re.fullmatch(r'\\(\S+)\s*(\[\d+\])?', text)
        return match.group(1) + (match.group(2) or '')
    match = re.fullmatch(r'(\w+)\s*(\[\d+\])?', text)
    if match is None:
        sys.exit('error: unparsed connection %r' % text)
    return match.group(1) + (match.group(2) or '')


patched, aliases, ports, _ = read_netlist(patched_path)
released, _, _, released_wires = read_netlist(released_path)

# one name for each set of aliased nets
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    a, b = find(left), find(right)
    if a != b:
        if b.startswith('constant:') or KEPT_NET.match(a) is None and KEPT_NET.match(b):
            a, b = b, a
        parent[b] = a

# drivers and loads of each net
driver = {}
loads = {}
for name, (master, pins) in patched.items():
    for pin, net in pins.items():
        net = find(net)
        if pin in OUTPUT_PINS or master.startswith('RM_') and re.match(r'[AB]_DOUT', pin):
            if net in driver:
                sys.exit('error: net %s has two drivers' % net)
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def sequential(master):
    return 'df' in master or master.startswith('RM_')


def tie(master):
    return master in ('sg13g2_tiehi', 'sg13g2_tielo')


released_names = set(released)
new_registers = sorted(name for name, (master, _) in patched.items()
                       if sequential(master) and name not in released_names)
for name in new_registers:
    if not patched[name][0].startswith('sg13g2_dfrbpq'):
        sys.exit('error: new register %s is a %s' % (name, patched[name][0]))
kept = sorted({find(net) for net in list(driver) + list(loads) if KEPT_NET.match(find(net))})


def boundary(net):
    """What a copied cone connects to at this net, or None where the cone goes on."""
    if net.startswith('constant:'):
        return net
    if net in released_wires and not net.startswith('_') and not CHANGED_NET.match(net):
        return 'released:' + net
    if net not in driver:
        if ports.get(net) == 'input':
            return 'port:' + net
        sys.exit('error: net %s has no driver' % net)
    cell, pin = driver[net]
    master = patched[cell][0]
    if tie(master):
        return 'constant:%d' % (master == 'sg13g2_tiehi')
    if sequential(master):
        if cell in new_registers:
            return 'register:' + cell
        if cell not in released_names:
            sys.exit('error: %s is not in the released netlist' % cell)
        return 'pin:%s/%s' % (cell, pin)
    if master.startswith('sg13g2_slgcp'):
        sys.exit('error: a cone reaches the clock gate %s' % cell)
    return None


# clock and enable of each new register
registers = []
roots = list(kept)
for name in new_registers:
    master, pins = patched[name]
    clock = find(pins['CLK'])
    enable = None
    if clock in driver and patched[driver[clock][0]][0].startswith('sg13g2_slgcp'):
        gate = patched[driver[clock][0]][1]
        enable = find(gate['GATE'])
        clock = find(gate['CLK'])
    if ports.get(clock) != 'input':
        sys.exit('error: register %s is clocked by %s, not a clock port' % (name, clock))
    registers.append((name, clock, find(pins['D']), enable, find(pins['RESET_B'])))
    roots.append(find(pins['D']))
    if enable:
        roots.append(enable)

# copy each cone back to its boundary
# Buffers are not copied, since the ECO sizes and buffers the new nets on their placed loads.
copied = {}
internal = set()


def source(net):
    net = find(net)
    while net in driver and patched[driver[net][0]][0].startswith('sg13g2_buf_'):
        net = find(patched[driver[net][0]][1]['A'])
    return net


def copy(net):
    net = source(net)
    if net in internal or boundary(net) is not None:
        return
    internal.add(net)
    cell = driver[net][0]
    copied[cell] = patched[cell]
    for pin, other in patched[cell][1].items():
        if pin not in OUTPUT_PINS:
            copy(find(other))


for root in roots:
    copy(root)


def reference(net):
    net = source(net)
    if net in internal:
        return 'net:' + net
    found = boundary(net)
    if found is None:
        sys.exit('error: net %s is neither copied nor a boundary' % net)
    return found


# output for eco.tcl
with open(output_path, 'w') as stream:
    stream.write('# written by eco/evm_limit/cones.py from %s\n' % patched_path)
    stream.write('set patch_registers {\n')
    for name, clock, data, enable, reset in registers:
        stream.write('  {{%s} %s {%s} {%s} {%s}}\n' % (
            name, clock, reference(data), reference(enable) if enable else 'none', reference(reset)))
    stream.write('}\n')
    stream.write('set patch_kept {\n')
    for net in kept:
        stream.write('  {{%s} {%s}}\n' % (net, reference(net)))
    stream.write('}\n')
    stream.write('set patch_cells {\n')
    for name in sorted(copied):
        master, pins = copied[name]
        connections = ' '.join('%s {%s}' % (pin, reference(net)) for pin, net in sorted(pins.items()))
        stream.write('  {{%s} %s {%s}}\n' % (name, master, connections))
    stream.write('}\n')

print('cones: %d new registers, %d kept nets, %d cells copied' % (len(registers), len(kept), len(copied)))
for name, clock, data, enable, reset in registers:
    print('  %s on %s' % (name, clock))
