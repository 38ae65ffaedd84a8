"""Power of a netlist by kind, clock root, unit and clock gate from per-instance power and pin activity:
python3 scripts/power_breakdown.py --instances TSV --netlist VERILOG --activity TCL --liberty LIB..."""

import argparse
import collections
import re
import sys

ROOTS = ("clk_core", "clk_axi", "clk_sample")
CLOCK_GATE = "sg13g2_slgcp_1"
KINDS = [
    "clock buffers and balancing cells",
    "clock gates",
    "gated registers",
    "ungated registers",
    "logic",
    "SRAMs",
]


class Failure(Exception):
    pass


# liberty pins
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";" and tokens[position] != "}" and not (
                    position + 1 < len(tokens) and tokens[position + 1] in (":", "(") and value):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            stack[-1][2][token] = " ".join(value).strip('"')
        elif following == "(":
            arguments = []
            position += 2
            depth = 1
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                if depth and tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(token, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise Failure(f"{path}: unexpected '{token}' before '{following}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def read_liberty(paths):
    """Cell -> {pin: (direction, is_clock)}, and each clock pin's rise energies in pJ by 'when'."""
    cells = {}
    energies = {}
    for path in paths:
        for library in parse_liberty(path)[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                name = cell[1][0]
                pins = cells[name] = {}
                for pin in cell[3]:
                    if pin[0] not in ("pin", "bus"):
                        continue
                    clock = pin[2].get("clock", "false") == "true"
                    pins[pin[1][0]] = (pin[2].get("direction", "input"), clock)
                    if not clock:
                        continue
                    for power in pin[3]:
                        if power[0] != "internal_power" or "when" not in power[2]:
                            continue
                        for part in power[3]:
                            # scalar energies only, as the macros give them
                            values = part[2].get("values", [])
                            if part[0] == "rise_power" and len(values) == 1 and "," not in values[0]:
                                energies.setdefault(name, {}).setdefault(pin[1][0], []).append(
                                    (power[2]["when"], float(values[0])))
    return cells, energies


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],;.:=#]|\S")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


def read_netlist(path):
    """Instances (name -> (cell, {pin: [nets]})) and assigns (net -> net) of the one flat module."""
    stream = list(tokens_of(path))
    position = 0
    widths = {}
    instances = {}
    aliases = {}
    ports = {}

    def expect(token):
        nonlocal position
        if stream[position] != token:
            raise Failure(f"{path}: expected '{token}' at token {position}, found '{stream[position]}'")
        position += 1

    def expression():
        nonlocal position
        if stream[position] == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if stream[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        token = stream[position]
        position += 1
        if "'" in token:
            size, value = token.split("'")
            return [f"'const"] * int(size)
        if stream[position] == "[":
            high = int(stream[position + 1])
            if stream[position + 2] == ":":
                low = int(stream[position + 3])
                position += 5
                step = 1 if low <= high else -1
                return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
            position += 3
            return [f"{token}[{high}]"]
        if token in widths:
            high, low = widths[token]
            step = 1 if low <= high else -1
            return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
        return [token]

    while position < len(stream):
        token = stream[position]
        if token == "module":
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("wire", "input", "output", "inout"):
            direction = token
            position += 1
            span = None
            if stream[position] == "[":
                span = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    if span:
                        widths[name] = span
                    if direction != "wire":
                        ports[name] = direction
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                aliases[target] = source
        else:
            cell = token
            name = stream[position + 1]
            position += 2
            if stream[position] == "#":
                raise Failure(f"{path}: parameters on {name} are not expected in a mapped netlist")
            expect("(")
            pins = {}
            while stream[position] != ")":
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                pins[pin] = expression() if stream[position] != ")" else []
                expect(")")
                if stream[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            instances[name] = (cell, pins)
    bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            step = 1 if low <= high else -1
            for bit in range(high, low - step, -step):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return instances, aliases, bits


# connectivity
class Design:
    def __init__(self, instances, aliases, ports, liberty):
        self.instances = instances
        self.ports = ports
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        missing = sorted({cell for cell, _ in instances.values() if cell not in liberty})
        if missing:
            raise Failure("no Liberty view for " + ", ".join(missing))

        def resolve(net):
            seen = 0
            while net in aliases and seen < 100:
                net = aliases[net]
                seen += 1
            return net

        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                directions = self.directions(cell, pin, len(nets))
                for net, direction in zip(nets, directions):
                    if net == "'const":
                        continue
                    net = resolve(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.resolve = resolve

    def directions(self, cell, pin, width):
        pins = self.liberty[cell]
        if pin in pins:
            return [pins[pin][0]] * width
        raise Failure(f"{cell} has no pin {pin} in Liberty")

    def kind_of_cell(self, cell):
        pins = self.liberty[cell]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        clocks = [pin for pin, (direction, clock) in pins.items() if clock and direction == "input"]
        if cell.startswith("RM_"):
            return "sram"
        if cell == CLOCK_GATE:
            return "gate"
        if clocks:
            return "register"
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        if len(inputs) == 1 and len(outputs) == 1:
            return "buffer"
        if not outputs:
            return "physical"
        return "logic"

    def clock_pins(self, cell):
        return [pin for pin, (direction, clock) in self.liberty[cell].items() if clock and direction == "input"]

    def output_nets(self, name):
        cell, pins = self.instances[name]
        nets = []
        for pin, connected in pins.items():
            if self.liberty[cell][pin][0] == "output":
                nets.extend(self.resolve(net) for net in connected if net != "'const")
        return nets

    def input_nets(self, name, skip=()):
        cell, pins = self.instances[name]
        nets = []
        for pin, connected in pins.items():
            if pin in skip or self.liberty[cell][pin][0] == "output":
                continue
            nets.extend(self.resolve(net) for net in connected if net != "'const")
        return nets


def trace_clocks(design):
    """Forward from each root: clock cells with root and depth, and every clock sink with its root and gate."""
    tree = {}
    sinks = {}
    gated_by = collections.defaultdict(list)
    clock_data = []
    for root in ROOTS:
        if root not in design.ports:
            raise Failure(f"no port {root} in the netlist")
        queue = collections.deque([(root, None)])
        seen = {root}
        while queue:
            net, gate = queue.popleft()
            for name, pin in design.loads.get(net, []):
                cell = design.instances[name][0]
                kind = design.kind_of_cell(cell)
                if kind in ("register", "sram"):
                    if pin in design.clock_pins(cell):
                        sinks.setdefault(name, []).append((root, gate, pin))
                        if gate:
                            gated_by[gate].append(name)
                    else:
                        clock_data.append((name, pin, root))
                    continue
                if kind == "gate":
                    if pin != "CLK":
                        clock_data.append((name, pin, root))
                        continue
                    tree[name] = (root, "gate")
                    following = name
                elif kind == "buffer":
                    tree[name] = (root, "buffer")
                    following = gate
                elif kind == "physical":
                    tree[name] = (root, "physical")
                    continue
                else:
                    clock_data.append((name, pin, root))
                    continue
                for out in design.output_nets(name):
                    if out not in seen:
                        seen.add(out)
                        queue.append((out, following))
    return tree, sinks, gated_by, clock_data


def unit_of_name(name):
    first = name.split(".")[0]
    if not first.startswith("u_") or "." not in name:
        return None
    # the capture banks and the reset synchronizers are one row each
    if re.fullmatch(r"u_bank\d+", first):
        return "u_bank0 to u_bank7"
    if first.endswith("_reset"):
        return "reset synchronizers"
    return first


def assign_units(design, tree, sinks):
    """Unit of each cell: the name's u_ prefix, else the nearest named cell that its output reaches."""
    unit = {}
    for name, (cell, _) in design.instances.items():
        named = unit_of_name(name)
        kind = design.kind_of_cell(cell)
        if named:
            unit[name] = named
        elif kind in ("register", "sram"):
            unit[name] = "top level"
    # logic: backward from labelled cells through data pins only, nearest label first
    skip = {"SCE", "SCD", "RESET_B", "CLK", "GATE"}
    frontier = collections.deque(name for name in unit)
    while frontier:
        name = frontier.popleft()
        cell = design.instances[name][0]
        for net in design.input_nets(name, skip=skip if design.kind_of_cell(cell) == "register" else ("CLK",)):
            source = design.driver.get(net)
            if not source:
                continue
            driver = source[0]
            if driver in unit or driver in tree:
                continue
            unit[driver] = unit[name]
            frontier.append(driver)
    # reset, scan and tie cells: the unit that most of their loads belong to
    for _ in range(20):
        changed = False
        for name in design.instances:
            if name in unit or name in tree:
                continue
            votes = collections.Counter()
            for net in design.output_nets(name):
                for load, _ in design.loads.get(net, []):
                    if load in unit:
                        votes[unit[load]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    # clock cells: the unit of the sinks below, or the shared tree
    below = collections.defaultdict(set)
    for name in tree:
        units = set()
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for net in design.output_nets(current):
                for load, _ in design.loads.get(net, []):
                    if load in tree:
                        stack.append(load)
                    elif load in sinks:
                        units.add(unit.get(load, "top level"))
        below[name] = units
    for name, units in below.items():
        unit[name] = units.pop() if len(units) == 1 else "clock tree, shared"
    for name in design.instances:
        unit.setdefault(name, "top level")
    return unit


# power table and activity
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        found = pattern.match(line.rstrip("\n"))
        if found:
            name = found.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity entries")
    return activity


# tables
def table(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(header), *(len(row[column]) for row in cells)) for column, header in enumerate(headers)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)), rule]
    for row in cells:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--period-ns", type=float, default=7.407, help="clk_core period")
    parser.add_argument("--gates", type=int, default=15, help="gates listed by power")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    liberty, energies = read_liberty(arguments.liberty)
    instances, aliases, ports = read_netlist(arguments.netlist)
    design = Design(instances, aliases, ports, liberty)
    power = read_power(arguments.instances)
    activity = read_activity(arguments.activity)

    absent = [name for name in instances if name not in power]
    if absent:
        raise Failure(f"{len(absent)} netlist instances have no power row, first {absent[:3]}")
    physical_rows = [name for name in power if name not in instances]
    physical_watts = sum(power[name][4] for name in physical_rows)
    # rows without a netlist instance must be fill and other physical cells
    powered = [name for name in physical_rows if power[name][4] > 0]
    if powered:
        raise Failure(f"{len(powered)} power rows with power are not in the netlist, first {powered[:3]}")
    for name, (cell, *_rest) in power.items():
        if name in instances and instances[name][0] != cell:
            raise Failure(f"{name} is {instances[name][0]} in the netlist and {cell} in the power table")

    tree, sinks, gated_by, clock_data = trace_clocks(design)
    registers = [name for name, (cell, _) in instances.items() if design.kind_of_cell(cell) == "register"]
    srams = [name for name, (cell, _) in instances.items() if design.kind_of_cell(cell) == "sram"]
    # spare flops have their clock tied low and are counted as logic
    spares = {name for name in registers if name.startswith("spare_") and name not in sinks}
    registers = [name for name in registers if name not in spares]
    untraced = [name for name in registers + srams if name not in sinks]
    if untraced:
        raise Failure(f"{len(untraced)} clock sinks reach no root, first {untraced[:3]}")
    unit = assign_units(design, tree, sinks)

    def kind(name):
        cell = instances[name][0]
        if name in tree:
            return "clock gates" if tree[name][1] == "gate" else "clock buffers and balancing cells"
        role = design.kind_of_cell(cell)
        if name in spares:
            return "logic"
        if role == "register":
            return "gated registers" if any(gate for _, gate, _ in sinks[name]) else "ungated registers"
        if role == "sram":
            return "SRAMs"
        return "logic"

    out = []
    total = sum(row[4] for row in power.values())
    out.append(f"total {milliwatts(total)} mW over {len(power)} rows, {len(instances)} netlist instances, "
               f"{len(physical_rows)} physical-only rows at {milliwatts(physical_watts)} mW")
    if clock_data:
        out.append(f"clock nets reaching data or logic pins: {len(clock_data)}, first {clock_data[:3]}")
    out.append("")

    # by kind
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in instances:
        entry = by_kind[kind(name)]
        _, internal, switching, leakage, whole = power[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += whole
    rows = []
    for name in KINDS:
        count, internal, switching, leakage, whole = by_kind[name]
        rows.append([name, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(whole),
                     f"{100 * whole / total:.1f}"])
    rows.append(["total", sum(by_kind[name][0] for name in KINDS), milliwatts(sum(by_kind[n][1] for n in KINDS)),
                 milliwatts(sum(by_kind[n][2] for n in KINDS)), milliwatts(sum(by_kind[n][3] for n in KINDS)),
                 milliwatts(sum(by_kind[n][4] for n in KINDS)), "100.0"])
    out.append("by kind")
    out.append(table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows))
    out.append("")

    # by clock root
    rows = []
    for root in ROOTS:
        buffers = [name for name, (origin, role) in tree.items() if origin == root and role != "gate"]
        gates = [name for name, (origin, role) in tree.items() if origin == root and role == "gate"]
        flops = [name for name in registers if sinks[name][0][0] == root]
        gated = [name for name in flops if sinks[name][0][1]]
        macros = [name for name in srams if any(origin == root for origin, _, _ in sinks[name])]
        rows.append([root, len(buffers), milliwatts(sum(power[n][4] for n in buffers)), len(gates),
                     milliwatts(sum(power[n][4] for n in gates)), len(flops), len(gated),
                     milliwatts(sum(power[n][4] for n in flops)), len(macros)])
    out.append("by clock root")
    out.append(table(["root", "buffers", "buffers mW", "gates", "gates mW", "registers", "gated", "registers mW",
                      "SRAM clock pins"], rows))
    out.append("")

    # by unit
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in instances:
        entry = by_unit[unit[name]][kind(name)]
        entry[0] += 1
        entry[1] += power[name][4]
    rows = []
    order = sorted(by_unit, key=lambda name: -sum(entry[1] for entry in by_unit[name].values()))
    for name in order:
        entries = by_unit[name]
        whole = sum(entry[1] for entry in entries.values())
        rows.append([name, sum(entry[0] for entry in entries.values()),
                     milliwatts(entries["clock buffers and balancing cells"][1] + entries["clock gates"][1]),
                     entries["gated registers"][0], milliwatts(entries["gated registers"][1]),
                     entries["ungated registers"][0], milliwatts(entries["ungated registers"][1]),
                     milliwatts(entries["logic"][1]), milliwatts(entries["SRAMs"][1]), milliwatts(whole)])
    out.append("by unit")
    out.append(table(["unit", "cells", "clock mW", "gated registers", "gated mW", "ungated registers", "ungated mW",
                      "logic mW", "SRAM mW", "total mW"], rows))
    out.append("")

    # clock gates
    core_frequency = 1e3 / arguments.period_ns * 1e6
    rows = []
    gate_rows = []
    for gate in sorted(name for name, (_, role) in tree.items() if role == "gate"):
        flops = gated_by.get(gate, [])
        root = tree[gate][0]
        root_density = activity.get(root, (0.0, 0.0))[0]
        enable = activity.get(f"{gate}.GATE")
        gated_clock = activity.get(f"{gate}.GCLK")
        if enable is None or gated_clock is None:
            raise Failure(f"no activity for {gate}.GATE or {gate}.GCLK")
        pulses = gated_clock[0] / root_density if root_density else 0.0
        behind = sum(power[name][4] for name in flops)
        # the gated branch's own buffers
        branch = []
        stack = [gate]
        while stack:
            current = stack.pop()
            for net in design.output_nets(current):
                for load, _ in design.loads.get(net, []):
                    if load in tree and tree[load][1] != "gate" and load not in branch:
                        branch.append(load)
                        stack.append(load)
        branch_watts = sum(power[name][4] for name in branch)
        units = collections.Counter(unit[name] for name in flops)
        gate_rows.append((behind + branch_watts + power[gate][4], gate, root, units.most_common(1)[0][0] if units else "-",
                          len(flops), behind, branch_watts, power[gate][4], enable[1], pulses, gated_clock[0]))
    gate_rows.sort(reverse=True)
    for entry in gate_rows[:arguments.gates]:
        whole, gate, root, unit_name, count, behind, branch_watts, own, duty, pulses, density = entry
        rows.append([gate, root, unit_name, count, milliwatts(behind), milliwatts(branch_watts), milliwatts(own),
                     f"{duty:.3f}", f"{pulses:.3f}", f"{density / 1e6:.2f}"])
    count = sum(entry[4] for entry in gate_rows)
    rows.append([f"all {len(gate_rows)} gates", "", "", count, milliwatts(sum(e[5] for e in gate_rows)),
                 milliwatts(sum(e[6] for e in gate_rows)), milliwatts(sum(e[7] for e in gate_rows)),
                 f"{sum(e[8] * e[4] for e in gate_rows) / count:.3f}" if count else "-",
                 f"{sum(e[9] * e[4] for e in gate_rows) / count:.3f}" if count else "-", ""])
    out.append(f"clock gates, the {arguments.gates} with most power behind them; duty and pulses of the total "
               "are weighted by registers")
    out.append(table(["gate", "root", "unit", "registers", "registers mW", "branch mW", "gate mW", "GATE duty",
                      "pulses per cycle", "GCLK toggles per us"], rows))
    out.append("")
    histogram = collections.Counter()
    for entry in gate_rows:
        pulses = entry[9]
        band = "below 0.05" if pulses < 0.05 else "0.05 to 0.25" if pulses < 0.25 else \
            "0.25 to 0.75" if pulses < 0.75 else "0.75 and above"
        histogram[band] += 1
        histogram[band + " registers"] += entry[4]
    rows = [[band, histogram[band], histogram[band + " registers"]]
            for band in ("below 0.05", "0.05 to 0.25", "0.25 to 0.75", "0.75 and above")]
    out.append("clock gates by GCLK pulses per root cycle")
    out.append(table(["pulses per cycle", "gates", "registers"], rows))
    out.append("")

    # SRAMs: sign-off figure beside the access count times the table energy
    rows = []
    for name in sorted(srams):
        cell = instances[name][0]
        cell_power = power[name]
        expected = 0.0
        independent = 0.0
        for clock_pin, conditions in energies.get(cell, {}).items():
            if clock_pin not in ("A_CLK", "B_CLK"):
                continue
            port = clock_pin[0]
            clock = activity.get(f"{name}.{clock_pin}")
            if clock is None:
                raise Failure(f"no activity for {name}.{clock_pin}")
            rises = clock[0] / 2
            duty = {signal: activity.get(f"{name}.{port}_{signal}", (0.0, 0.0))[1] for signal in ("MEN", "WEN", "REN")}
            for when, energy in conditions:
                terms = re.findall(r"(!?)\s*([AB])_(MEN|WEN|REN)", when)
                probability = 1.0
                for negated, _, signal in terms:
                    probability *= (1 - duty[signal]) if negated else duty[signal]
                independent += rises * probability * energy * 1e-12
                # access edges: an enabled cycle is one where MEN is high with the named enable
                values = {signal: not negated for negated, _, signal in terms}
                if values.get("MEN") and values.get("WEN") != values.get("REN"):
                    enable = "WEN" if values.get("WEN") else "REN"
                    expected += rises * duty["MEN"] * duty[enable] * energy * 1e-12

        # access duty
        # An access needs the select and its enable together. The product takes them as independent,
        # which is exact where one of them is tied high, as the two-port wrappers tie both enables.
        read_port = "B" if cell.startswith("RM_IHPSG13_2P") else "A"
        reads = activity.get(f"{name}.{read_port}_MEN", (0, 0))[1] * activity.get(f"{name}.{read_port}_REN", (0, 0))[1]
        writes = activity.get(f"{name}.A_MEN", (0, 0))[1] * activity.get(f"{name}.A_WEN", (0, 0))[1]
        rows.append([name, milliwatts(cell_power[4]), milliwatts(cell_power[1]), milliwatts(independent),
                     f"{reads:.4f}", f"{writes:.4f}", milliwatts(expected)])
    rows.append(["all", milliwatts(sum(power[n][4] for n in srams)), milliwatts(sum(power[n][1] for n in srams)), "",
                 "", "", milliwatts(sum(float(row[6]) * 1e-3 for row in rows))])
    out.append("SRAMs: sign-off power, its clock-pin term with enables taken as independent, and the access count "
               "times the table energy")
    out.append(table(["SRAM", "sign-off mW", "internal mW", "independent-enable clock term mW", "read duty",
                      "write duty", "accesses x energy mW"], rows))
    text = "\n".join(out) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"error: {failure}")
