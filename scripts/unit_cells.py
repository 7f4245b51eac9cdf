#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[bBhHdDoO]")

# Output pins of the standard cells and of the SRAM macro. Every other pin is read as an input, and a
# cell with none of these pins stops the run, since its fan-out could not be followed.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
REGISTER_OUTPUTS = {"Q", "QN"}

UNIT_ORDER = ["u_matrix", "u_cam", "u_squash", "u_lq_state", "u_sq_state"]
UNIT_ORDER += [f"g_copy[{k}].{part}" for part in ("u_predict", "u_table") for k in range(4)]
UNIT_ORDER += ["u_train", "u_sweep", "u_csr", "u_counters", "u_reset_sync", "top", "shared", "ports", "unloaded"]


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("master", "name", "pins", "inputs", "outputs", "clocked")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = set()
        self.inputs = []
        self.outputs = []
        self.clocked = False


# PARSING
class Parser:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read the netlist: {error.strerror}")
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith(("//", "/*")):
                continue
            self.tokens.append(token)
            self.offsets.append(match.start())
        self.position = 0
        self.module = None
        self.ranges = {}
        self.outputs = []
        self.cells = []
        self.assigns = []

    def line(self):
        offset = self.offsets[min(self.position, len(self.offsets) - 1)] if self.offsets else 0
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        raise NetlistError(f"line {self.line()}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the netlist ends inside a statement, so it is truncated")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def reference(self):
        """Bits of a connection, most significant first; None stands for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.reference()
            while self.peek() == ",":
                self.take(",")
                bits += self.reference()
            self.take("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            self.take()
            if not constant.group(1):
                self.fail(f"constant {token} has no width")
            return [None] * int(constant.group(1))
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return [f"{name}[{bit}]" for bit in self.span(high, low)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ranges and self.ranges[name] is not None:
            return [f"{name}[{bit}]" for bit in self.span(*self.ranges[name])]
        return [name]

    def parse(self):
        if not self.tokens:
            raise NetlistError("the file is empty")
        self.take("module")
        self.module = self.identifier()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                declared = self.range()
                while True:
                    name = self.identifier()
                    self.ranges[name] = declared
                    if token == "output":
                        self.outputs.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(right, left))
            elif token in ("module", "supply0", "supply1", "reg", "always", "parameter", "#"):
                self.fail(f"'{token}' has no place in a flat gate-level netlist")
            else:
                self.position -= 1
                self.instance()

        if self.position != len(self.tokens):
            self.fail("text after endmodule; the netlist must hold one flat module")
        if not self.cells:
            raise NetlistError("the module holds no cells")

    def instance(self):
        start = self.position
        master = self.identifier()
        cell = Cell(master, self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            cell.pins.add(pin)
            self.take("(")
            bits = self.reference() if self.peek() != ")" else []
            self.take(")")
            nets = [bit for bit in bits if bit is not None]
            if pin in OUTPUT_PINS:
                cell.outputs.extend(nets)
            else:
                cell.inputs.extend(nets)
            if pin in CLOCK_PINS:
                cell.clocked = True
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if not cell.pins & OUTPUT_PINS:
            self.position = start
            self.fail(f"cell {cell.name} ({master}) has no known output pin, so its fan-out cannot be followed")
        self.cells.append(cell)


# UNITS
def unit_of(name):
    """The first u_ scope of a kept name, behind any generate scopes; plain names are the top's."""
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", name)
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
        if not part.startswith("g_"):
            break
    return "top"


def assign_units(parser):
    loads = defaultdict(list)
    for index, cell in enumerate(parser.cells):
        for net in cell.inputs:
            loads[net].append(index)
    aliases = defaultdict(list)
    for source, target in parser.assigns:
        if source is not None:
            aliases[source].append(target)

    output_bits = set()
    for name in parser.outputs:
        declared = parser.ranges[name]
        if declared is None:
            output_bits.add(name)
        else:
            output_bits.update(f"{name}[{bit}]" for bit in Parser.span(*declared))

    # Endpoints, grouped by unit so that a unit's endpoints are one run of bits.
    endpoint_units = {}
    for index, cell in enumerate(parser.cells):
        if cell.clocked:
            endpoint_units[("cell", index)] = unit_of(cell.name)
    for bit in output_bits:
        endpoint_units[("port", bit)] = "ports"
    ordered = sorted(endpoint_units, key=lambda key: (endpoint_units[key], str(key[1])))
    endpoint_bit = {key: position for position, key in enumerate(ordered)}
    unit_spans = {}
    for position, key in enumerate(ordered):
        unit = endpoint_units[key]
        start, _ = unit_spans.get(unit, (position, 0))
        unit_spans[unit] = (start, position + 1)

    # Fan-out of each combinational cell: the next combinational cells and the endpoints reached.
    combinational = [index for index, cell in enumerate(parser.cells) if not cell.clocked]
    successors = {}
    direct = {}
    for index in combinational:
        nexts = set()
        reached = 0
        work = list(parser.cells[index].outputs)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_bits:
                reached |= 1 << endpoint_bit[("port", net)]
            for load in loads.get(net, ()):
                if parser.cells[load].clocked:
                    reached |= 1 << endpoint_bit[("cell", load)]
                else:
                    nexts.add(load)
            work.extend(aliases.get(net, ()))
        successors[index] = nexts
        direct[index] = reached

    # Endpoint sets in post-order, stopping on a combinational loop
    reach = {}
    state = {}
    for root in combinational:
        if root in reach:
            continue
        stack = [(root, iter(successors[root]))]
        state[root] = "open"
        while stack:
            index, pending = stack[-1]
            advanced = False
            for following in pending:
                if following in reach:
                    continue
                if state.get(following) == "open":
                    raise NetlistError(f"combinational loop through {parser.cells[following].name}")
                state[following] = "open"
                stack.append((following, iter(successors[following])))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            total = direct[index]
            for following in successors[index]:
                total |= reach[following]
            reach[index] = total
            state[index] = "done"

    units = {}
    for index, cell in enumerate(parser.cells):
        if cell.clocked:
            units[index] = unit_of(cell.name)
            continue
        bits = reach[index]
        counts = []
        for unit, (start, end) in unit_spans.items():
            if unit == "ports":
                continue
            count = ((bits >> start) & ((1 << (end - start)) - 1)).bit_count()
            if count:
                counts.append((count, unit))
        counts.sort(reverse=True)
        # Logic that feeds several units equally, such as the training write into all four copies, is
        # counted apart rather than given to one of them by the order of their names.
        if len(counts) > 1 and counts[0][0] == counts[1][0]:
            units[index] = "shared"
        elif counts:
            units[index] = counts[0][1]
        elif bits:
            units[index] = "ports"
        else:
            units[index] = "unloaded"
    return units


# REPORT
def main():
    arguments = argparse.ArgumentParser(description="Cells and registers of a synthesized netlist by unit.")
    arguments.add_argument("netlist")
    netlist = arguments.parse_args().netlist

    try:
        parser = Parser(netlist)
        parser.parse()
        units = assign_units(parser)
    except NetlistError as error:
        print(f"unit_cells: {netlist}: {error}", file=sys.stderr)
        return 1

    cells = Counter(units.values())
    registers = Counter()
    for index, cell in enumerate(parser.cells):
        if cell.clocked and cell.pins & REGISTER_OUTPUTS:
            registers[units[index]] += 1
    if not registers:
        print(f"unit_cells: {netlist}: no register found, so no unit can be told", file=sys.stderr)
        return 1

    order = [unit for unit in UNIT_ORDER if unit in cells]
    order += sorted(unit for unit in cells if unit not in UNIT_ORDER)
    width = max(len(unit) for unit in order + ["unit"])
    print(f"{parser.module}: {netlist}")
    print(f"{'unit':<{width}}  {'cells':>7}  {'registers':>9}")
    for unit in order:
        print(f"{unit:<{width}}  {cells[unit]:>7,}  {registers[unit]:>9,}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7,}  {sum(registers.values()):>9,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
