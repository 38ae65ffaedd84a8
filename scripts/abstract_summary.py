import argparse
import decimal
import difflib
import hashlib
import re
import shlex
import sys

SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
DIFFERENCES_SHOWN = 20


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []


def statement(words, number, count):
    """The words of a statement that takes count values and ends in a semicolon."""
    if len(words) != count + 2 or words[-1] != ";":
        raise Failure(f"line {number}: expected {words[0]} with {count} value(s) and a semicolon")
    return words[1:-1]


def coordinate(text, units, number):
    """A coordinate in database units, which must lie on the database grid."""
    try:
        value = decimal.Decimal(text) * units
    except decimal.InvalidOperation:
        raise Failure(f"line {number}: {text!r} is no number")
    if value != value.to_integral_value():
        raise Failure(f"line {number}: {text} lies off the grid of {units} database units a micron")
    return int(value)


# abstract read
def read_lef(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    lef = {"macro": None, "units": None, "pins": {}, "obstructions": {}, "ended": False}
    context = ["top"]
    pin = None
    port = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = context[-1]
        if lef["ended"]:
            raise Failure(f"line {number}: text after END LIBRARY")

        # header and units
        if where == "top" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement(words, number, 1)
        elif where == "top" and keyword == "UNITS" and len(words) == 1:
            context.append("units")
        elif where == "units" and keyword == "DATABASE":
            values = statement(words, number, 2)
            if values[0] != "MICRONS" or not values[1].isdigit() or int(values[1]) == 0:
                raise Failure(f"line {number}: expected DATABASE MICRONS and a whole number")
            lef["units"] = int(values[1])
        elif where == "units" and words == ["END", "UNITS"]:
            context.pop()
        elif where == "top" and words == ["END", "LIBRARY"]:
            lef["ended"] = True

        # macro
        elif where == "top" and keyword == "MACRO" and len(words) == 2:
            if lef["macro"] is not None:
                raise Failure(f"line {number}: a second macro {words[1]}, where one block is expected")
            if lef["units"] is None:
                raise Failure(f"line {number}: the macro comes before the database units")
            lef["macro"] = words[1]
            lef["class"] = None
            lef["foreign"] = None
            lef["origin"] = (0, 0)
            lef["size"] = None
            lef["symmetry"] = None
            context.append("macro")
        elif where == "macro" and keyword == "CLASS":
            lef["class"] = " ".join(statement(words, number, len(words) - 2))
        elif where == "macro" and keyword == "FOREIGN":
            values = statement(words, number, 3)
            origin = tuple(coordinate(value, lef["units"], number) for value in values[1:])
            lef["foreign"] = (values[0],) + origin
        elif where == "macro" and keyword == "ORIGIN":
            values = statement(words, number, 2)
            lef["origin"] = tuple(coordinate(value, lef["units"], number) for value in values)
        elif where == "macro" and keyword == "SIZE":
            values = statement(words, number, 3)
            if values[1] != "BY":
                raise Failure(f"line {number}: expected SIZE width BY height")
            lef["size"] = (coordinate(values[0], lef["units"], number), coordinate(values[2], lef["units"], number))
        elif where == "macro" and keyword == "SYMMETRY":
            lef["symmetry"] = " ".join(statement(words, number, len(words) - 2))
        elif where == "macro" and words == ["END", lef["macro"]]:
            context.pop()

        # pins
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            if words[1] in lef["pins"]:
                raise Failure(f"line {number}: pin {words[1]} given twice")
            pin = Pin(words[1], number)
            lef["pins"][pin.name] = pin
            context.append("pin")
        elif where == "pin" and keyword == "DIRECTION":
            pin.direction = " ".join(statement(words, number, len(words) - 2))
        elif where == "pin" and keyword == "USE":
            pin.use = statement(words, number, 1)[0]
        elif where == "pin" and keyword == "SHAPE":
            pin.shape = statement(words, number, 1)[0]
        elif where == "pin" and keyword.startswith("ANTENNA"):
            # Antenna areas follow the cells that a port reaches inside the block, so they are not summarised.
            statement(words, number, len(words) - 2)
        elif where == "pin" and keyword == "PORT" and len(words) == 1:
            port = {}
            layer = None
            pin.ports.append(port)
            context.append("port")
        elif where == "pin" and words == ["END", pin.name]:
            context.pop()
            pin = None

        # port shapes
        elif where == "port" and keyword == "LAYER":
            layer = statement(words, number, 1)[0]
            port.setdefault(layer, [])
        elif where == "port" and keyword == "RECT":
            if layer is None:
                raise Failure(f"line {number}: a rectangle of pin {pin.name} before any layer")
            port[layer].append(rectangle(words, lef["units"], number))
        elif where == "port" and words == ["END"]:
            context.pop()
            port = None

        # obstructions
        elif where == "macro" and keyword == "OBS" and len(words) == 1:
            layer = None
            context.append("obs")
        elif where == "obs" and keyword == "LAYER":
            layer = statement(words, number, 1)[0]
            lef["obstructions"].setdefault(layer, [])
        elif where == "obs" and keyword == "RECT":
            if layer is None:
                raise Failure(f"line {number}: an obstruction before any layer")
            lef["obstructions"][layer].append(rectangle(words, lef["units"], number))
        elif where == "obs" and words == ["END"]:
            context.pop()

        else:
            raise Failure(f"line {number}: unparsed in {where}: {line.strip()}")

    # complete abstract
    if not lef["ended"]:
        raise Failure("no END LIBRARY, so the abstract is cut short")
    if lef["macro"] is None:
        raise Failure("no macro in the abstract")
    if lef["size"] is None:
        raise Failure(f"macro {lef['macro']} has no SIZE")
    if not lef["pins"]:
        raise Failure(f"macro {lef['macro']} has no pins")
    for pin in lef["pins"].values():
        if pin.direction is None or pin.use is None:
            raise Failure(f"pin {pin.name} (line {pin.line}) lacks its direction or use")
        if not any(rectangles for port in pin.ports for rectangles in port.values()):
            raise Failure(f"pin {pin.name} (line {pin.line}) has no port rectangle")
    for name in SUPPLY_PINS:
        if name not in lef["pins"]:
            raise Failure(f"no supply pin {name} in the abstract")
        if lef["pins"][name].use != SUPPLY_USES[name]:
            raise Failure(f"supply pin {name} has USE {lef['pins'][name].use}, not {SUPPLY_USES[name]}")
    return lef


def rectangle(words, units, number):
    # Masked rectangles (RECT MASK n ...) carry a colour that the summary would drop, so they fail here.
    values = statement(words, number, 4)
    x1, y1, x2, y2 = (coordinate(value, units, number) for value in values)
    if x1 == x2 or y1 == y2:
        raise Failure(f"line {number}: rectangle of no area")
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def natural(name):
    """Bus bits in numeric order, s[2] before s[10]."""
    pieces = re.split(r"(\d+)", name)
    return [int(piece) if piece.isdigit() else piece for piece in pieces], name


# summary text
def summary(lef):
    units = lef["units"]
    decimals = len(str(units - 1)) if units > 1 else 0

    def microns(values):
        return " ".join(f"{decimal.Decimal(value) / units:.{decimals}f}" for value in values)

    lines = []
    lines.append(f"macro {lef['macro']} class {lef['class'] or '-'} symmetry {lef['symmetry'] or '-'}")
    if lef["foreign"] is not None:
        lines.append(f"foreign {lef['foreign'][0]} {microns(lef['foreign'][1:])}")
    lines.append(f"outline origin {microns(lef['origin'])} size {microns(lef['size'])}")

    # pins by name
    # Ports are sorted by their sorted shapes, so the order in which the writer lists them does not count.
    for name in sorted(lef["pins"], key=natural):
        pin = lef["pins"][name]
        ports = sorted(sorted((layer, sorted(boxes)) for layer, boxes in port.items() if boxes) for port in pin.ports)
        count = sum(len(boxes) for port in ports for layer, boxes in port)
        lines.append(f"pin {name} direction {pin.direction} use {pin.use} shape {pin.shape or '-'} "
                     f"ports {len(ports)} rectangles {count}")
        kind = "supply" if name in SUPPLY_PINS else "port"
        for index, port in enumerate(ports, 1):
            for layer, boxes in port:
                if kind == "supply":
                    lines.append(f"supply {name} port {index} layer {layer} rectangles {len(boxes)}")
                for box in boxes:
                    lines.append(f"{kind} {name} {index} {layer} {microns(box)}")

    # obstructions by layer
    for layer in sorted(lef["obstructions"]):
        boxes = lef["obstructions"][layer]
        if not boxes:
            lines.append(f"obs {layer} rectangles 0")
            continue
        bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes))
        lines.append(f"obs {layer} rectangles {len(boxes)} bound {microns(bound)}")
    return lines


def compared(lines):
    """The lines that a drop-in abstract must repeat: all but comments and obstructions."""
    return [line for line in lines if line.strip() and not line.startswith("#") and not line.startswith("obs ")]


def obstruction_layers(lines):
    return set((line.split()[1], line) for line in lines if line.startswith("obs "))


# comparison with a reference summary
def compare(lines, reference_path, lef_path):
    try:
        reference = open(reference_path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {reference_path}: {error.strerror}")
    expected = compared(reference)
    pins = [line for line in expected if line.startswith("pin ")]
    supplies = [line for line in expected if line.startswith("supply ") and " port " not in line]
    if not any(line.startswith("outline ") for line in expected) or not pins or not supplies:
        raise Failure(f"{reference_path} holds no outline, pin or supply lines")
    actual = compared(lines)
    # Hunk headers are left out, since they would count lines of the filtered summaries and not of the files.
    difference = [line for line in difflib.unified_diff(expected, actual, n=0, lineterm="")
                  if line[:1] in "-+" and line[:3] not in ("---", "+++")]
    obstructions = obstruction_layers(reference) ^ obstruction_layers(lines)
    if difference:
        removed = sum(1 for line in difference if line.startswith("-"))
        added = len(difference) - removed
        print(f"first differences, - in {reference_path}, + in {lef_path}:")
        for line in difference[:DIFFERENCES_SHOWN]:
            print(f"  {line}")
        if len(difference) > DIFFERENCES_SHOWN:
            print(f"  ... {len(difference) - DIFFERENCES_SHOWN} more")
        print(f"abstract check: FAIL, {removed} line(s) of the reference missing and {added} line(s) new "
              f"in outline, pins or supply ports of {lef_path}")
        return 1
    print(f"abstract check: pass, outline and {len(pins)} pins compared "
          f"({len(pins) - len(SUPPLY_PINS)} signal, {len(SUPPLY_PINS)} supply), "
          f"{len(supplies)} supply rectangles compared with {reference_path}, "
          f"obstructions differ on {len(set(layer for layer, line in obstructions))} layer(s), not compared")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Normalized summary of a block abstract (LEF).")
    parser.add_argument("lef")
    parser.add_argument("--output", help="summary file, standard output if not given")
    parser.add_argument("--release", help="release that the abstract belongs to, named in the header")
    parser.add_argument("--compare", metavar="REFERENCE",
                        help="summary to compare with, outside its obstruction lines")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        body = summary(lef)
    except Failure as failure:
        print(f"abstract summary: {arguments.lef}: {failure}", file=sys.stderr)
        return 2

    # header
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    digest = hashlib.sha256(open(arguments.lef, "rb").read()).hexdigest()
    origin = f"release {arguments.release}'s abstract" if arguments.release else "an abstract"
    header = [
        f"# generated by scripts/abstract_summary.py from {origin}; do not edit",
        f"# command: {command}",
        f"# abstract: {arguments.lef} sha256 {digest}",
    ]

    text = "\n".join(header + body) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    elif not arguments.compare:
        sys.stdout.write(text)

    if arguments.compare:
        try:
            return compare(body, arguments.compare, arguments.lef)
        except Failure as failure:
            print(f"abstract check: {failure}", file=sys.stderr)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
