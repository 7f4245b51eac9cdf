#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, evaluate, parse_function  # noqa: E402

# Values are found by recursion through the logic cones in front of each flop.
sys.setrecursionlimit(20000)

SCAN_PORTS = ("clk", "scan_en", "scan_in", "scan_out")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def trace_chains(netlist, chains):
    """Follow each chain from scan_in[i] to scan_out[i] through the SI pins."""
    flops = {inst.name: inst for inst in netlist.instances if inst.kind() == "scan_flop"}
    plain = [inst.name for inst in netlist.instances if inst.kind() == "flop"]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    inputs = netlist.bits("scan_in")
    outputs = netlist.bits("scan_out")
    if len(inputs) != chains or len(outputs) != chains:
        fail(f"the netlist has {len(inputs)} scan inputs and {len(outputs)} scan outputs, not {chains}")
    owner = {}
    traced = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = netlist.net(start)
        members = []
        inversions = []
        while True:
            shifts = [(load[1], count) for load, count in netlist.reach(net)
                      if load[0] == "cell" and load[1].kind() == "scan_flop" and load[2] == "SI"]
            exits = [(load[1], count) for load, count in netlist.reach(net)
                     if load[0] == "port" and load[1].startswith("scan_out")]
            here = members[-1].name if members else start
            if len(shifts) + len(exits) == 0:
                fail(f"chain {chain} does not exist past {here}: no SI pin and no scan output behind it")
            if len(shifts) + len(exits) > 1:
                names = [inst.name for inst, _ in shifts] + [port for port, _ in exits]
                fail(f"chain {chain} branches after {here} to {', '.join(names[:4])}")
            if exits:
                port, count = exits[0]
                if port != end:
                    fail(f"chain {chain} ends on {port}")
                output_inversions = count
                break
            flop, count = shifts[0]
            if flop.name in owner:
                fail(f"chain {chain} meets {flop.name}, which is already on chain {owner[flop.name]}")
            owner[flop.name] = chain
            members.append(flop)
            inversions.append(count)
            net = flop.pins.get("QN")
            if net is None:
                fail(f"chain {chain}: {flop.name} has no QN connection")
        traced.append({"members": members, "inversions": inversions, "output": output_inversions})
    loose = [name for name in flops if name not in owner]
    if loose:
        fail(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return traced


class Model:
    """The chains' contents cycle by cycle, and what a capture can be predicted to load."""

    def __init__(self, netlist, traced):
        self.netlist = netlist
        self.traced = traced
        self.state = {}
        self.clocks = {}
        self.trees = {}
        for chain in traced:
            for flop in chain["members"]:
                self.state[flop.name] = None
                self.clocks[flop.name] = self.clock_of(flop)

    def clock_of(self, flop):
        driver, inversions = self.netlist.source(flop.pins.get("CLK"))
        if driver == ("port", "clk") and inversions % 2 == 0:
            return None
        if driver is not None and driver[0] == "cell" and driver[1].kind() == "clock_gate":
            gate = driver[1]
            root, gate_inversions = self.netlist.source(gate.pins.get("CLK"))
            if root == ("port", "clk") and (inversions + gate_inversions) % 2 == 0:
                return gate
        fail(f"{flop.name} is not clocked by the rising edge of clk, straight or through a clock gate")

    def value(self, net, inputs, known):
        if net in known:
            return known[net]
        if net in CONSTANTS:
            return CONSTANTS[net]
        known[net] = None
        driver = self.netlist.driver.get(net)
        bit = None
        if driver is None:
            pass
        elif driver[0] == "port":
            bit = inputs.get(driver[1])
        else:
            cell = driver[1]
            kind = cell.kind()
            if kind == "scan_flop":
                stored = self.state.get(cell.name)
                bit = None if stored is None else 1 - stored
            elif kind != "clock_gate":
                pin = next(pin for pin, connected in cell.pins.items() if connected == net)
                tree = self.function(cell.master, pin)
                if tree is not None:
                    bit = evaluate(tree, lambda name: self.value(cell.pins.get(name), inputs, known))
        known[net] = bit
        return bit

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.netlist.functions.get(master, {}).get(pin)
            self.trees[key] = None if text is None else parse_function(text)
        return self.trees[key]

    def outputs(self):
        bits = []
        for chain in self.traced:
            last = self.state[chain["members"][-1].name]
            bits.append(None if last is None else (1 - last) ^ (chain["output"] & 1))
        return bits

    def shift(self, scan_in):
        for chain, bit in zip(self.traced, scan_in):
            previous = bit
            loaded = []
            for flop, count in zip(chain["members"], chain["inversions"]):
                loaded.append(None if previous is None else previous ^ (count & 1))
                stored = self.state[flop.name]
                previous = None if stored is None else 1 - stored
            for flop, bit_value in zip(chain["members"], loaded):
                self.state[flop.name] = bit_value

    def capture(self, inputs):
        known = {}
        captured = {}
        for chain in self.traced:
            for flop in chain["members"]:
                data = self.value(flop.pins.get("D"), inputs, known)
                gate = self.clocks[flop.name]
                if gate is not None:
                    enable = self.value(gate.pins.get("ENA"), inputs, known)
                    test = self.value(gate.pins.get("SE"), inputs, known)
                    if enable == 1 or test == 1:
                        pass
                    elif enable == 0 and test == 0:
                        data = self.state[flop.name]
                    elif data != self.state[flop.name]:
                        data = None
                captured[flop.name] = data
        self.state = captured
        return sum(bit is not None for bit in captured.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("functions")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        functions = json.loads(Path(arguments.functions).read_text())
        netlist = Netlist(arguments.netlist, functions)
    except (OSError, ValueError, NetlistError) as error:
        fail(f"netlist {arguments.netlist} not read: {error}")
    for port in SCAN_PORTS:
        if not any(name == port for name, _, _, _ in netlist.ports):
            fail(f"the netlist has no port {port}")
    traced = trace_chains(netlist, arguments.chains)
    lengths = [len(chain["members"]) for chain in traced]
    polarity = ["inverted" if (len(chain["members"]) + sum(chain["inversions"]) + chain["output"]) % 2 else "true"
                for chain in traced]
    print("SCAN chain lengths " + ", ".join(f"{chain}: {length} ({polarity[chain]})" for chain, length in enumerate(lengths)))

    # STIMULUS
    # Load every flop twice over with random bits, capture once from random inputs with scan_en low,
    # then unload while a second random pattern goes in behind.
    generator = random.Random(arguments.seed)
    functional = [(name, direction, msb, lsb) for name, direction, msb, lsb in netlist.ports
                  if direction == "input" and name not in SCAN_PORTS]
    functional_bits = [bit for port in functional for bit in netlist.bits(port[0])]
    longest = max(lengths)
    load_cycles = 2 * longest + 8
    unload_cycles = longest + 8
    model = Model(netlist, traced)
    chains = arguments.chains
    words = []

    def cycle(scan_enable, scan_in, inputs):
        expected = model.outputs()
        care = [bit is not None for bit in expected]
        word = 0
        for bit in functional_bits:
            word = (word << 1) | inputs.get(bit, 0)
        for field in (care, [bit or 0 for bit in expected], scan_in):
            for bit in reversed(field):
                word = (word << 1) | int(bit)
        words.append((word << 1) | scan_enable)

    idle = {bit: 0 for bit in functional_bits}
    idle["rst_n"] = 1
    for _ in range(load_cycles):
        scan_in = [generator.getrandbits(1) for _ in range(chains)]
        cycle(1, scan_in, idle)
        model.shift(scan_in)

    capture_cycle = len(words)
    inputs = {bit: generator.getrandbits(1) for bit in functional_bits}
    inputs["scan_en"] = 0
    scan_in = [generator.getrandbits(1) for _ in range(chains)]
    cycle(0, scan_in, inputs)
    predicted = model.capture(inputs)

    for _ in range(unload_cycles):
        scan_in = [generator.getrandbits(1) for _ in range(chains)]
        cycle(1, scan_in, idle)
        model.shift(scan_in)

    # FILES
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    width = 1 + 3 * chains + len(functional_bits)
    digits = (width + 3) // 4
    (output / "scan_vectors.hex").write_text("".join(f"{word:0{digits}x}\n" for word in words))
    declarations = []
    for name, direction, msb, lsb in netlist.ports:
        if name in SCAN_PORTS:
            continue
        kind = "logic" if direction == "input" else "wire"
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        declarations.append(f"{kind}{vector} {name};")
    header = [
        f"localparam int CHAINS = {chains};",
        f"localparam int CYCLES = {len(words)};",
        f"localparam int CAPTURE_CYCLE = {capture_cycle};",
        f"localparam int FUNCTIONAL_BITS = {len(functional_bits)};",
        f"localparam int WORD_BITS = {width};",
        "localparam int LENGTHS [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        *declarations,
        "`define FUNCTIONAL_INPUTS {" + ", ".join(name for name, _, _, _ in functional) + "}",
        "",
    ]
    (output / "scan_plan.svh").write_text("\n".join(header))
    total = sum(lengths)
    print(f"SCAN {total} flops on {chains} chains, {len(words)} cycles: load {load_cycles}, capture 1, "
          f"unload {unload_cycles}; the capture of {predicted} flops is predicted from the netlist")


if __name__ == "__main__":
    main()
