import re

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    def kind(self):
        if BUFFER.match(self.master):
            return "buffer"
        if INVERTER.match(self.master):
            return "inverter"
        if SCAN_FLOP.match(self.master):
            return "scan_flop"
        if FLOP.match(self.master):
            return "flop"
        if CLOCK_GATE.match(self.master):
            return "clock_gate"
        for prefix in TIE:
            if self.master.startswith(prefix):
                return "tie"
        return "other"


class Netlist:
    """One flat module of a structural netlist, as the router writes it."""

    def __init__(self, path, functions=None):
        self.functions = functions or {}
        self.module = None
        self.ports = []          # (name, direction, msb, lsb) in declared order
        self.instances = []
        self._alias = {}
        self._parse(open(path).read())
        self._connect()

    # PARSING
    def _parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError("unexpected end of the netlist")
            token = tokens[position]
            if expected is not None and token != expected:
                raise NetlistError(f"expected '{expected}', found '{token}' at token {position}")
            position += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def reference():
            token = take()
            if token == "{":
                parts = [reference()]
                while take() == ",":
                    parts.append(reference())
                return parts
            if "'" in token:
                value = token.split("'")[1][1:].replace("_", "")
                return f"1'b{value}" if value in ("0", "1") else None
            net = name(token)
            if position < len(tokens) and tokens[position] == "[":
                take("[")
                bit = take()
                take("]")
                net = f"{net}[{bit}]"
            return net

        while position < len(tokens):
            token = take()
            if token == "module":
                if self.module is not None:
                    raise NetlistError("more than one module; the checks read a flat netlist")
                self.module = name(take())
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout"):
                msb = lsb = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    self.ports.append((name(take()), token, msb, lsb))
                    if take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1"):
                while take() != ";":
                    pass
            elif token == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                self._join(left, right)
            elif token == "endmodule":
                continue
            else:
                master = token
                instance = name(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if tokens[position] != ")":
                        pins[pin] = reference()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances.append(Instance(master, instance, pins))
        if self.module is None:
            raise NetlistError("no module in the netlist")

    def _find(self, net):
        while self._alias.get(net, net) != net:
            net = self._alias[net]
        return net

    def _join(self, left, right):
        if left is None or right is None:
            return
        a, b = self._find(left), self._find(right)
        if a != b:
            # Port names stay the names of their nets.
            if a in self.port_bits_set():
                self._alias[b] = a
            else:
                self._alias[a] = b

    def port_bits_set(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for port in self.ports for bit in self.bits(port[0])}
        return self._port_bits

    # CONNECTIVITY
    def bits(self, port):
        for name, _, msb, lsb in self.ports:
            if name == port:
                if msb is None:
                    return [name]
                step = 1 if msb >= lsb else -1
                return [f"{name}[{bit}]" for bit in range(msb, lsb - step, -step)]
        raise NetlistError(f"no port {port}")

    def net(self, reference):
        return self._find(reference)

    def _connect(self):
        self.direction = {}
        for name, direction, _, _ in self.ports:
            for bit in self.bits(name):
                self.direction[bit] = direction
        self.loads = {}
        self.driver = {}
        for bit, direction in self.direction.items():
            if direction == "input":
                self.driver[self.net(bit)] = ("port", bit)
            else:
                self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for instance in self.instances:
            for pin, reference in list(instance.pins.items()):
                if reference is None or isinstance(reference, list):
                    continue
                net = self.net(reference)
                instance.pins[pin] = net
                if pin in self.output_pins(instance):
                    self.driver[net] = ("cell", instance)
                elif pin in self.input_pins(instance):
                    self.loads.setdefault(net, []).append(("cell", instance, pin))

    def output_pins(self, instance):
        kind = instance.kind()
        if kind in ("buffer", "inverter"):
            return ("Y",)
        if kind == "scan_flop":
            return ("QN",)
        if kind == "clock_gate":
            return ("GCLK",)
        if kind == "tie":
            return (TIE[instance.master[:5]][0],)
        return tuple(self.functions.get(instance.master, ()))

    @staticmethod
    def input_pins(instance):
        kind = instance.kind()
        if kind in ("buffer", "inverter"):
            return ("A",)
        if kind == "scan_flop":
            return ("CLK", "D", "SE", "SI")
        if kind == "clock_gate":
            return ("CLK", "ENA", "SE")
        return ()

    def source(self, net):
        """The net's first driver behind buffers and inverters, with the count of inversions."""
        inversions = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            instance = driver[1]
            kind = instance.kind()
            if kind not in ("buffer", "inverter") or "A" not in instance.pins:
                return driver, inversions
            inversions += kind == "inverter"
            net = instance.pins["A"]
        raise NetlistError(f"a loop of buffers drives {net}")

    def reach(self, net):
        """Every load behind buffers and inverters from the net: (load, inversions)."""
        found = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inversions = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "cell" and load[1].kind() in ("buffer", "inverter"):
                    output = load[1].pins.get("Y")
                    if output is not None:
                        work.append((output, inversions + (load[1].kind() == "inverter")))
                else:
                    found.append((load, inversions))
        return found


# CELL FUNCTIONS
# Liberty functions are sums of products over !, *, +, ^ and parentheses. They are read into trees and
# evaluated in three values, None standing for a bit that is not known.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function not read: {text}")
    return tree


def evaluate(tree, pin_value):
    kind = tree[0]
    if kind == "pin":
        return pin_value(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        bit = evaluate(tree[1], pin_value)
        return None if bit is None else 1 - bit
    bits = [evaluate(term, pin_value) for term in tree[1]]
    if kind == "and":
        return 0 if 0 in bits else (None if None in bits else 1)
    if kind == "or":
        return 1 if 1 in bits else (None if None in bits else 0)
    if None in bits:
        return None
    return sum(bits) & 1
