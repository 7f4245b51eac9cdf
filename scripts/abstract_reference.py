import argparse
import difflib
import sys
from decimal import Decimal

SUPPLY_USES = ("POWER", "GROUND")
DIFFERENCES_SHOWN = 12


class Unreadable(Exception):
    pass


def microns(text, units=1):
    try:
        value = Decimal(text) / units
    except ArithmeticError:
        raise Unreadable(f"not a number: {text}")
    return value


def number(value):
    return format(value.normalize(), "f")


def new_pin(name):
    return {"name": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}


# LEF ABSTRACT
PIN_STATEMENTS_IGNORED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                          "PROPERTY")


def lef_statements(path):
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield line_number, line.rstrip(";").split()


def read_lef(path, top):
    size = None
    pins = []
    in_macro = in_pin = in_port = in_obstruction = False
    pin = layer = None
    for line_number, words in lef_statements(path):
        where = f"{path}:{line_number}"
        keyword = words[0]
        if not in_macro:
            if keyword == "MACRO" and words[1] == top:
                in_macro = True
            continue
        if in_obstruction:
            if keyword == "END":
                in_obstruction = False
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{where}: rectangle not understood: {' '.join(words)}")
                pin["shapes"].append((layer, *[microns(value) for value in values]))
            elif keyword == "END":
                in_port = False
            else:
                raise Unreadable(f"{where}: port statement not understood: {' '.join(words)}")
            continue
        if in_pin:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise Unreadable(f"{where}: END {' '.join(words[1:])} inside pin {pin['name']}")
                in_pin = False
            elif keyword.startswith("ANTENNA") or keyword in PIN_STATEMENTS_IGNORED:
                pass
            else:
                raise Unreadable(f"{where}: pin statement not understood: {' '.join(words)}")
            continue
        if keyword == "SIZE":
            size = (microns(words[1]), microns(words[3]))
        elif keyword == "ORIGIN":
            # Pin shapes would need the origin added; no abstract of this block has had one.
            if microns(words[1]) or microns(words[2]):
                raise Unreadable(f"{where}: macro origin {words[1]} {words[2]} is not supported")
        elif keyword == "PIN":
            pin = new_pin(words[1])
            pins.append(pin)
            in_pin = True
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END":
            if words[1:] == [top]:
                break
            raise Unreadable(f"{where}: END {' '.join(words[1:])} inside macro {top}")
    else:
        raise Unreadable(f"{path}: no complete macro {top}")
    if size is None:
        raise Unreadable(f"{path}: macro {top} has no SIZE")
    return size, pins


# DEF LAYOUT
# Only the header and the PINS section are read, so a routed DEF is left after END PINS.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


def def_pin_statements(path):
    text = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "PINS":
                    in_pins = True
                else:
                    yield words
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.extend(words)
        else:
            raise Unreadable(f"{path}: no complete PINS section")
    statement = []
    for word in text:
        if word == ";":
            yield ["PIN"] + statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise Unreadable(f"{path}: unterminated pin statement: {' '.join(statement[:8])}")


def def_pin(words, units, where):
    if words[1] != "-":
        raise Unreadable(f"{where}: pin statement not understood: {' '.join(words[1:8])}")
    pin = new_pin(words[2])
    ports = []
    shapes = None
    position = 3
    while position < len(words):
        if words[position] != "+":
            raise Unreadable(f"{where}: pin {pin['name']}: unexpected {words[position]}")
        keyword = words[position + 1]
        position += 2
        if keyword in ("NET", "SPECIAL"):
            position += keyword == "NET"
        elif keyword == "DIRECTION":
            pin["direction"] = words[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = words[position]
            position += 1
        elif keyword == "PORT":
            shapes = []
            ports.append([shapes, None])
        elif keyword == "LAYER":
            if shapes is None:
                shapes = []
                ports.append([shapes, None])
            layer = words[position]
            position += 1
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            corners = words[position:position + 8]
            if len(corners) != 8 or corners[0] != "(" or corners[3:5] != [")", "("] or corners[7] != ")":
                raise Unreadable(f"{where}: pin {pin['name']}: rectangle not understood: {' '.join(corners)}")
            shapes.append((layer, *[microns(corners[index], units) for index in (1, 2, 5, 6)]))
            position += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                raise Unreadable(f"{where}: pin {pin['name']} is placed before it has a shape")
            point = words[position:position + 5]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise Unreadable(f"{where}: pin {pin['name']}: placement not understood: {' '.join(point)}")
            ports[-1][1] = (microns(point[1], units), microns(point[2], units), point[4])
            position += 5
        else:
            raise Unreadable(f"{where}: pin {pin['name']}: {keyword} is not supported")
    for shapes, placement in ports:
        if placement is None:
            raise Unreadable(f"{where}: pin {pin['name']} has an unplaced port")
        x, y, orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in shapes:
            corners = [turn(x0, y0), turn(x1, y1)]
            pin["shapes"].append((layer, min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                                  max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
    return pin


def read_def(path, top):
    units = die = None
    pins = []
    for words in def_pin_statements(path):
        if words[0] == "DESIGN" and words[1] != top:
            raise Unreadable(f"{path}: design {words[1]}, expected {top}")
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = Decimal(words[3])
        elif words[0] == "DIEAREA":
            if units is None:
                raise Unreadable(f"{path}: DIEAREA before UNITS")
            values = [microns(word, units) for word in words[1:] if word not in ("(", ")", ";")]
            if len(values) != 4:
                raise Unreadable(f"{path}: the die area is not a rectangle: {' '.join(words)}")
            if values[0] or values[1]:
                raise Unreadable(f"{path}: the die area does not start at 0 0: {' '.join(words)}")
            die = (values[2], values[3])
        elif words[0] == "PIN":
            pins.append(def_pin(words, units, path))
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    return die, pins


# CANONICAL FORM
# Signal pins keep the order of the file. The abstract writer and the DEF writer both list them by name,
# so the two forms agree. Supply pins follow in name order, each layer as a summary and its shapes.
def canonical(size, pins):
    lines = [f"size {number(size[0])} {number(size[1])}"]
    supplies = []
    names = set()
    for pin in pins:
        if pin["name"] in names:
            raise Unreadable(f"pin {pin['name']} appears twice")
        names.add(pin["name"])
        if not pin["shapes"]:
            raise Unreadable(f"pin {pin['name']} has no shape")
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
            continue
        for layer, *box in sorted(pin["shapes"]):
            lines.append(f"pin {pin['name']} {pin['direction']} {pin['use']} {layer} {' '.join(map(number, box))}")
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = {}
        for layer, *box in pin["shapes"]:
            layers.setdefault(layer, []).append(box)
        for layer in sorted(layers):
            boxes = sorted(layers[layer])
            bounds = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                      max(b[3] for b in boxes))
            lines.append(f"supply {pin['name']} {pin['direction']} {pin['use']} {layer} {len(boxes)} shapes, "
                         f"bounds {' '.join(map(number, bounds))}")
            lines.extend(f"shape {pin['name']} {layer} {' '.join(map(number, box))}" for box in boxes)
    return lines


def layout_form(path, top):
    if path.endswith(".lef"):
        return canonical(*read_lef(path, top))
    if path.endswith(".def"):
        return canonical(*read_def(path, top))
    raise Unreadable(f"{path}: neither .lef nor .def")


def figures(lines):
    size = lines[0].split()[1:] if lines and lines[0].startswith("size ") else ["?", "?"]
    signals = len({line.split()[1] for line in lines if line.startswith("pin ")})
    supplies = len({line.split()[1] for line in lines if line.startswith("supply ")})
    return f"{size[0]} x {size[1]} um, {signals} signal pins, {supplies} supply pins"


# MODES
def write(arguments):
    lines = layout_form(arguments.layout, arguments.top)
    with open(arguments.reference, "w") as stream:
        stream.write(f"# generated by scripts/abstract_reference.py from {arguments.source}\n")
        stream.write("".join(line + "\n" for line in lines))
    print(f"DROPIN: wrote {arguments.reference} from {arguments.layout}: {figures(lines)}")
    return 0


def compare(arguments):
    with open(arguments.reference) as stream:
        numbered = [(index, line.rstrip("\n")) for index, line in enumerate(stream, 1)
                    if line.strip() and not line.startswith("#")]
    expected = [line for index, line in numbered]
    if not expected:
        raise Unreadable(f"{arguments.reference} is empty")
    found = layout_form(arguments.layout, arguments.top)
    if found == expected:
        print(f"DROPIN: PASS {arguments.layout} matches {arguments.reference}: {figures(found)}")
        return 0

    differences = []
    matcher = difflib.SequenceMatcher(None, expected, found, autojunk=False)
    for tag, start, end, found_start, found_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        differences.extend(f"  reference line {numbered[index][0]}: {expected[index]}" for index in range(start, end))
        differences.extend(f"  layout: {found[index]}" for index in range(found_start, found_end))
    changed = sum(1 for line in differences if line.startswith("  reference"))
    added = len(differences) - changed
    print(f"DROPIN: FAIL {arguments.layout} differs from {arguments.reference}: unmatched lines {changed} in the "
          f"reference, {added} in the layout ({figures(found)})")
    print("\n".join(differences[:DIFFERENCES_SHOWN]))
    if len(differences) > DIFFERENCES_SHOWN:
        print(f"  ... {len(differences) - DIFFERENCES_SHOWN} more")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mdp")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("layout")
    writer.add_argument("reference")
    writer.add_argument("--source", required=True)
    checker = modes.add_parser("compare")
    checker.add_argument("layout")
    checker.add_argument("reference")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.mode == "write" else compare(arguments)
    except (Unreadable, OSError, IndexError) as error:
        print(f"DROPIN: FAIL cannot read {arguments.layout}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
