import sys

# bit fields of an axi line, low bit first, as tests/trace/port_trace.sv packs them
FIELDS = [
    ("irq", 0, 1),
    ("s_axil_rvalid", 1, 1),
    ("s_axil_rresp", 2, 2),
    ("s_axil_rdata", 4, 32),
    ("s_axil_arready", 36, 1),
    ("s_axil_bvalid", 37, 1),
    ("s_axil_bresp", 38, 2),
    ("s_axil_wready", 40, 1),
    ("s_axil_awready", 41, 1),
]

# kinds of accepted difference by their bits in an axi line
KINDS = [
    ("ID", 0x3 << 4),
    ("STATUS.OVER_LIMIT", 0x40 << 4),
    ("IRQ_STATUS.OVER_LIMIT", 0x10 << 4),
    ("irq", 0x1),
]


class Trace:
    def __init__(self, path):
        self.core = []
        self.axi = []
        self.accept = []
        self.end = None
        self.bad = None
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                try:
                    time = int(words[0])
                    if words[1] == "core" and len(words) == 3:
                        self.core.append((time, int(words[2], 16)))
                    elif words[1] == "axi" and len(words) == 3:
                        self.axi.append((time, int(words[2], 16)))
                    elif words[1] == "accept" and len(words) == 5:
                        self.accept.append((time, int(words[2], 16), int(words[3], 16), int(words[4])))
                    elif words[1] == "end" and len(words) == 2 and self.end is None:
                        self.end = time
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    self.bad = f"line {number} unreadable: {line.strip()}"
                    return
                if self.end is not None and words[1] != "end":
                    self.bad = f"line {number} follows the end line"
                    return


def bit_names(bits):
    names = []
    for name, low, width in FIELDS:
        for index in range(width):
            if bits >> (low + index) & 1:
                names.append((name if width == 1 else f"{name} bit {index}", low + index))
    return names


def fields(bits):
    return ", ".join(name for name, _ in bit_names(bits))


def expected(bits, value):
    return ", ".join(f"{name} is {1 - (value >> position & 1)} where release 2.1 gives {value >> position & 1}"
                     for name, position in bit_names(bits))


def first_list_difference(name, reference, design):
    for index in range(max(len(reference), len(design))):
        left = reference[index] if index < len(reference) else None
        right = design[index] if index < len(design) else None
        if left != right:
            time = min(entry[0] for entry in (left, right) if entry is not None)
            return time, f"{name} at {time} ps: reference {describe(left)}, design {describe(right)}"
    return None


def describe(entry):
    if entry is None:
        return "has no line"
    return " ".join(format(value, "x") if index > 0 else str(value) for index, value in enumerate(entry))


def compare(reference, design):
    # core side, line for line
    differences = []
    found = first_list_difference("core", reference.core, design.core)
    if found:
        differences.append(found)

    # register side, cycle by cycle, with the accepted bits of the design's trace
    # The bench writes back the IRQ_STATUS that it reads, so the reference's own windows can close later.
    episodes = {kind: [] for kind, _ in KINDS}
    counted = set()
    times = sorted({time for time, _ in reference.axi} | {time for time, _ in design.axi}
                   | {entry[0] for entry in design.accept})
    reference_index = design_index = accept_index = 0
    reference_value = design_value = None
    mask = value = response = 0
    irq_before = False
    for time in times:
        while reference_index < len(reference.axi) and reference.axi[reference_index][0] <= time:
            reference_value = reference.axi[reference_index][1]
            reference_index += 1
        while design_index < len(design.axi) and design.axi[design_index][0] <= time:
            design_value = design.axi[design_index][1]
            design_index += 1
        while accept_index < len(design.accept) and design.accept[accept_index][0] <= time:
            _, mask, value, response = design.accept[accept_index]
            accept_index += 1
        if reference_value is None or design_value is None:
            if reference_value != design_value:
                differences.append((time, f"axi at {time} ps: only one trace has begun"))
                break
            continue
        outside = (reference_value ^ design_value) & ~mask
        if outside:
            differences.append((time, f"axi at {time} ps: reference {reference_value:011x}, design {design_value:011x}"
                                      f" ({fields(outside)} outside the accepted bits)"))
            break
        wrong = (design_value ^ value) & mask
        if wrong:
            differences.append((time, f"axi at {time} ps: reference {reference_value:011x}, design {design_value:011x}"
                                      f" ({expected(wrong, value)})"))
            break
        accepted = (reference_value ^ design_value) & mask
        irq_now = bool(accepted & 0x1)
        for kind, bits in KINDS:
            if not accepted & bits:
                continue
            if kind == "irq":
                if not irq_before:
                    episodes[kind].append(time)
            elif response not in counted:
                counted.add(response)
                episodes[kind].append(time)
        irq_before = irq_now

    if reference.end != design.end:
        time = min(end for end in (reference.end, design.end, times[-1] if times else 0) if end is not None)
        ends = [f"{name} {'at ' + str(end) + ' ps' if end is not None else 'without its end line'}"
                for name, end in (("reference ends", reference.end), ("design ends", design.end))]
        differences.append((time, ", ".join(ends)))
    return differences, episodes


def read_repairs(path):
    # the design's monitor writes the first cycle in which its repairs act, or nothing
    with open(path) as lines:
        rows = [line.split() for line in lines if line.strip()]
    if not rows:
        return None
    if len(rows) != 1 or len(rows[0]) != 2 or rows[0][1] not in ("direction", "capture"):
        raise ValueError(f"repairs file {path} unreadable: {rows}")
    return int(rows[0][0]), rows[0][1]


def main():
    reference = Trace(sys.argv[1])
    design = Trace(sys.argv[2])
    counts = sys.argv[3]
    try:
        repair = read_repairs(sys.argv[4])
    except (OSError, ValueError, IndexError) as error:
        print(f"design repairs file: {error}")
        return 1
    for name, trace in (("reference", reference), ("design", design)):
        if trace.bad:
            print(f"{name} trace {trace.bad}")
            return 1
    differences, episodes = compare(reference, design)
    episodes["repairs"] = []

    # From the first cycle in which a repair acts, the two releases may differ anywhere.
    if differences and repair is not None and min(differences)[0] >= repair[0]:
        episodes["repairs"].append(repair[0])
        print(f"first difference at {min(differences)[0]} ps, after the {repair[1]} repair acted at {repair[0]} ps")
        with open(counts, "w") as output:
            for kind, _ in KINDS:
                output.write(f"{kind} {len(episodes[kind])}\n")
            output.write("repairs 1\n")
        return 0
    if differences:
        print(min(differences)[1])
        return 1
    with open(counts, "w") as output:
        for kind, _ in KINDS:
            output.write(f"{kind} {len(episodes[kind])}\n")
        output.write("repairs 0\n")

    # port changes, and where the accepted differences are
    changes = len(design.core) + len(design.axi)
    parts = []
    for kind, _ in KINDS:
        found = episodes[kind]
        if not found:
            continue
        where = ", ".join(f"{time / 1e6:.1f}" for time in found[:3])
        more = f" and {len(found) - 3} more" if len(found) > 3 else ""
        parts.append(f"{kind} {len(found)} at {where}{more} us")
    total = sum(len(found) for kind, found in episodes.items() if kind != "repairs")
    if total:
        print(f"{changes} port changes equal but for {total} accepted ({'; '.join(parts)})")
    else:
        print(f"{changes} port changes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
