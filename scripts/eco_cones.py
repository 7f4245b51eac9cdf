#!/usr/bin/env python3
"""Functional patch from the routed netlist to a resynthesized one."""
import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import zlib
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, NetlistError, parse_function  # noqa: E402

FLOP = re.compile(r"^(DFFHQN|SDFH)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
PLAIN = re.compile(r"[^A-Za-z0-9_]")
MACRO_OUTPUTS = {"fakeregfile_128x64": ("rdata_out",)}

# Patterns are drawn in groups, each with its own chance of a 1 (1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32),
# so that wide AND and OR terms are seen both ways. A net whose value is the same in every pattern is
# never taken as a match.
BIASES = ((1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))
GROUP = 1024


def fail(message):
    print(f"ECO-CONES FAIL {message}")
    sys.exit(1)


# NETLISTS
class Design:
    """Instances with every pin, bus pins split into bits, and the driver and loads of every net."""

    def __init__(self, path, functions):
        parsed = Netlist.__new__(Netlist)
        parsed.functions = {}
        parsed.module = None
        parsed.ports = []
        parsed.instances = []
        parsed._alias = {}
        try:
            parsed._parse(open(path).read())
        except NetlistError as error:
            fail(f"{path}: {error}")
        if parsed._alias:
            fail(f"{path}: assign statements are not read here")
        self.path = path
        self.functions = functions
        self.inputs = []
        self.outputs = []
        for name, direction, msb, lsb in parsed.ports:
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in
                                               range(msb, lsb - (1 if msb >= lsb else -1), -1 if msb >= lsb else 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = {}
        for instance in parsed.instances:
            pins = {}
            for pin, reference in instance.pins.items():
                if isinstance(reference, list):
                    for index, bit in enumerate(reference):
                        if bit is not None:
                            pins[f"{pin}[{len(reference) - 1 - index}]"] = bit
                elif reference is not None:
                    pins[pin] = reference
            self.cells[instance.name] = [instance.master, pins]
        self.connect()

    def output_pins(self, master):
        if FLOP.match(master):
            return ("QN",)
        if CLOCK_GATE.match(master):
            return ("GCLK",)
        tie = TIE.match(master)
        if tie:
            return ("H",) if tie.group(1) == "HI" else ("L",)
        if master in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[master]
        if master in self.functions:
            return tuple(self.functions[master])
        fail(f"{self.path}: no function for cell {master}")

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        return base in self.output_pins(master)

    def connect(self):
        self.driver = {}
        self.loads = {}
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for bit in self.outputs:
            self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))


# SIMULATION
def compile_function(text):
    def emit(tree):
        kind = tree[0]
        if kind == "pin":
            return f"v[{tree[1]!r}]"
        if kind == "const":
            return "M" if tree[1] else "0"
        if kind == "not":
            return f"(M ^ {emit(tree[1])})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(emit(term) for term in tree[1]) + ")"
    return eval(f"lambda v, M: {emit(parse_function(text))}")


class Simulator:
    def __init__(self, design, compiled, sources, mask):
        self.design = design
        self.compiled = compiled
        self.sources = sources
        self.mask = mask
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top == "1'b0":
                self.values[top] = 0
                stack.pop()
                continue
            if top == "1'b1":
                self.values[top] = self.mask
                stack.pop()
                continue
            driver = self.design.driver.get(top)
            if driver is None:
                # An undriven net reads 0, as the sign-off equivalence takes it.
                self.values[top] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[top] = self.sources(("port", top))
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            master, pins = self.design.cells[name]
            if FLOP.match(master):
                self.values[top] = self.mask ^ self.sources(("register", name))
                stack.pop()
                continue
            if CLOCK_GATE.match(master) or master in MACRO_OUTPUTS:
                self.values[top] = self.sources(("pin", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                self.values[top] = self.mask if pin == "H" else 0
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.design.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"a combinational loop through {top}")
                stack.extend(missing)
                continue
            self.values[top] = self.compiled[master][pin]({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]


# PROOF OF A CUT
# A net of the new netlist is taken for a net of the routed one only when a SAT proof shows them equal,
# with both cones cut at the same registers, ports, macro outputs and clock gates. Matching values over
# random patterns alone once took a wide AND of the CAM's match flops for another one, which
# differs from it only when some sixty inputs are all 1.
def cone_module(design, net, name):
    sources = {}
    cells = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            continue
        if driver[0] == "port":
            sources[current] = "port " + current
            continue
        instance, pin = driver[1], driver[2]
        master, pins = design.cells[instance]
        if FLOP.match(master):
            sources[current] = "register " + instance
            continue
        if CLOCK_GATE.match(master) or master in MACRO_OUTPUTS:
            sources[current] = f"pin {instance}/{pin}"
            continue
        cells.append((master, pins))
        for input_pin, input_net in pins.items():
            if not design.is_output(master, input_pin):
                stack.append(input_net)
    return cells, sources


def identifier(text):
    return "s_" + PLAIN.sub("_", text) + "_" + format(zlib.crc32(text.encode()), "x")


def write_cone(design, net, module, inputs):
    cells, sources = cone_module(design, net, module)
    local = {}

    def wire(name):
        if name.startswith("1'b"):
            return name
        if name not in local:
            local[name] = f"w{len(local)}"
        return local[name]

    body = []
    for source_net, source in sources.items():
        port = identifier(source)
        inputs.add(port)
        body.append(f"  assign {wire(source_net)} = {port};")
    for index, (master, pins) in enumerate(cells):
        connections = ", ".join(f".{pin.split('[')[0]}({wire(net_name)})" for pin, net_name in pins.items())
        body.append(f"  {master} c{index} ({connections});")
    body.append(f"  assign y = {wire(net)};")
    declarations = [f"  wire {name};" for name in local.values()]
    return module, declarations, body


def prove_equal(pairs, cells_file, workdir):
    """pairs: list of (new design, new net, old design, old net); returns a list of booleans."""
    results = []
    jobs = []
    for index, (new_design, new_net, old_design, old_net) in enumerate(pairs):
        inputs = set()
        modules = []
        for side, design, net in (("a", new_design, new_net), ("b", old_design, old_net)):
            modules.append(write_cone(design, net, f"{side}{index}", inputs))
        path = os.path.join(workdir, f"cut{index}.v")
        with open(path, "w") as handle:
            ports = sorted(inputs)
            for module, declarations, body in modules:
                handle.write(f"module {module} ({', '.join(ports + ['y'])});\n")
                for port in ports:
                    handle.write(f"  input {port};\n")
                handle.write("  output y;\n")
                handle.write("\n".join(declarations + body) + "\nendmodule\n")
        script = (f"read_verilog {cells_file}; read_verilog {path}; "
                  f"miter -equiv -flatten -make_outputs a{index} b{index} m{index}; hierarchy -top m{index}; "
                  f"flatten; opt -fast; sat -prove trigger 0 m{index}")
        jobs.append(subprocess.Popen(["yosys", "-q", "-p", script, "-l", path + ".log"],
                                     stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL))
        if len(jobs) >= 8 or index == len(pairs) - 1:
            for job in jobs:
                job.wait()
            jobs = []
    for index in range(len(pairs)):
        log = open(os.path.join(workdir, f"cut{index}.v.log")).read()
        if "SAT proof finished - no model found: SUCCESS!" in log:
            results.append(True)
        elif "SAT proof finished - model found: FAIL!" in log:
            results.append(False)
        else:
            fail(f"the proof of cut {index} did not finish (log {workdir}/cut{index}.v.log)")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="routed netlist of the frozen layout")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("functions", help="cell functions (functions.json of scripts/cell_models.py)")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--scan-twins", default="DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", required=True, help="Verilog models of the cells, for the proofs of the cuts")
    parser.add_argument("--proofs", required=True, help="folder for the proofs of the cuts")
    arguments = parser.parse_args()

    functions = json.load(open(arguments.functions))
    compiled = {master: {pin: compile_function(text) for pin, text in pins.items()} for master, pins in functions.items()}
    old = Design(arguments.old, functions)
    new = Design(arguments.new, functions)
    twins = dict(zip(arguments.scan_twins.split()[0::2], arguments.scan_twins.split()[1::2]))
    prefix = arguments.prefix

    # SOURCES
    # Registers, input ports and macro outputs get the same random values in both netlists, by name.
    # The scan enable is held at 0 and the scan inputs read 0, as in functional mode.
    width = GROUP * len(BIASES)
    mask = (1 << width) - 1
    generator = random.Random(arguments.seed)
    drawn = {}

    def sources(key):
        if key[0] == "port" and (key[1] == arguments.scan_enable or key[1].startswith("scan_in")):
            return 0
        if key not in drawn:
            value = 0
            for index, (words, operator) in enumerate(BIASES):
                bits = generator.getrandbits(GROUP)
                for _ in range(words - 1):
                    other = generator.getrandbits(GROUP)
                    bits = bits & other if operator == "and" else bits | other
                value |= bits << (index * GROUP)
            drawn[key] = value
        return drawn[key]

    old_sim = Simulator(old, compiled, sources, mask)
    new_sim = Simulator(new, compiled, sources, mask)

    def registers(design):
        return {name for name, (master, _) in design.cells.items() if FLOP.match(master)}

    old_registers = registers(old)
    new_registers = registers(new)
    removed_registers = sorted(old_registers - new_registers)
    added_registers = sorted(new_registers - old_registers)

    # OLD SIGNATURES
    index = {}
    for net in sorted(set(old.driver)):
        value = old_sim.value(net)
        if value in (0, mask):
            continue
        index.setdefault(value, []).append(net)

    def preference(net):
        driver = old.driver[net]
        if driver[0] == "port":
            return (0, net)
        master = old.cells[driver[1]][0]
        if CLOCK_GATE.match(master):
            return (9, net)
        return (2 if BUFFER.match(master) else 1, net)

    # SINKS THAT CHANGED
    # A sink is a register's D, a macro or clock gate input, or an output port. Each is compared by
    # its value in both netlists.
    changed = []
    for name in sorted(new_registers & old_registers):
        if new_sim.value(new.cells[name][1]["D"]) != old_sim.value(old.cells[name][1]["D"]):
            changed.append(("register", name))
    for name, (master, pins) in sorted(new.cells.items()):
        if FLOP.match(master) or not (CLOCK_GATE.match(master) or master in MACRO_OUTPUTS):
            continue
        if name not in old.cells:
            fail(f"the new netlist adds {master} {name}; the patch copies no macro or clock gate")
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin) or pin in ("CLK", "rclk", "wclk"):
                continue
            old_net = old.cells[name][1].get(pin)
            if old_net is None or new_sim.value(net) != old_sim.value(old_net):
                changed.append(("pin", name, pin))
    for bit in new.outputs:
        if bit.startswith("scan_out"):
            continue
        if new_sim.value(bit) != old_sim.value(bit):
            changed.append(("port", bit))

    # CONE COPY
    cells = {}          # new cell name -> (master, {pin: old-side net})
    reused = {}
    memo = {}
    proved = {}
    refused = []
    os.makedirs(arguments.proofs, exist_ok=True)

    def resolve(net):
        if net in memo:
            return memo[net]
        value = new_sim.value(net)
        if value not in (0, mask) and value in index:
            for choice in sorted(index[value], key=preference):
                if (net, choice) not in proved:
                    proved[(net, choice)] = prove_equal([(new, net, old, choice)], arguments.cells,
                                                        tempfile.mkdtemp(dir=arguments.proofs))[0]
                if proved[(net, choice)]:
                    memo[net] = choice
                    reused[net] = choice
                    return choice
                refused.append((net, choice))
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver and no match")
        if driver[0] == "port":
            memo[net] = net
            return net
        name, pin = driver[1], driver[2]
        master, pins = new.cells[name]
        if FLOP.match(master) and name in old_registers:
            fail(f"register {name} has no matching output net in the routed netlist")
        if master in MACRO_OUTPUTS or CLOCK_GATE.match(master):
            fail(f"{master} {name} output {pin} has no match in the routed netlist")
        target = prefix + PLAIN.sub("_", net.strip("\\"))
        memo[net] = target
        if FLOP.match(master):
            base = master.split("_ASAP7")[0]
            if base not in twins:
                fail(f"register {name} ({master}) has no scan twin")
            cells[name] = (master.replace(base, twins[base]), {"QN": target}, "flop")
            cells[name][1]["D"] = resolve(pins["D"])
            return target
        # Every output of a copied cell gets its net at once, since a full adder, for one, drives two.
        cell = prefix + PLAIN.sub("_", name.strip("\\"))
        connections = {}
        for output_pin, output_net in pins.items():
            if new.is_output(master, output_pin):
                connections[output_pin] = prefix + PLAIN.sub("_", output_net.strip("\\"))
                memo[output_net] = connections[output_pin]
        cells[cell] = (master, connections, "logic")
        for input_pin, input_net in sorted(pins.items()):
            if not new.is_output(master, input_pin):
                connections[input_pin] = resolve(input_net)
        return target

    for name in added_registers:
        resolve(new.cells[name][1]["QN"])

    # RECONNECTIONS
    # A changed sink keeps the buffers that feed it alone (hold and repair buffers), and the chain's
    # first input takes the new net.
    def chain_head(net, sink):
        cell, pin = sink
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] != "cell":
                return cell, pin
            master = old.cells[driver[1]][0]
            if not BUFFER.match(master) or len(old.loads.get(net, [])) != 1:
                return cell, pin
            cell, pin = driver[1], "A"
            net = old.cells[cell][1]["A"]

    reconnect = []
    for item in changed:
        if item[0] == "register":
            name = item[1]
            new_net = resolve(new.cells[name][1]["D"])
            cell, pin = chain_head(old.cells[name][1]["D"], (name, "D"))
        elif item[0] == "pin":
            name, pin = item[1], item[2]
            new_net = resolve(new.cells[name][1][pin])
            cell, pin = chain_head(old.cells[name][1][pin], (name, pin))
        else:
            bit = item[1]
            driver = new.driver.get(bit)
            new_net = resolve(bit) if driver is None or driver[0] != "port" else bit
            old_driver = old.driver.get(bit)
            if old_driver is None or old_driver[0] != "cell" or not BUFFER.match(old.cells[old_driver[1]][0]):
                fail(f"output {bit} has no port buffer in the routed netlist to take the new net")
            cell, pin = chain_head(old.cells[old_driver[1]][1]["A"], (old_driver[1], "A"))
        reconnect.append((cell, pin, new_net))

    # PATCHED NETLIST AND DEAD CELLS
    patched = Design.__new__(Design)
    patched.path = "patched"
    patched.functions = functions
    patched.inputs = old.inputs
    patched.outputs = old.outputs
    patched.cells = {name: [master, dict(pins)] for name, (master, pins) in old.cells.items()}
    for name, (master, pins, _) in cells.items():
        patched.cells[name] = [master, dict(pins)]
    for cell, pin, net in reconnect:
        patched.cells[cell][1][pin] = net
    patched.connect()

    removed = []
    work = [name for name, (master, _) in patched.cells.items()]
    while work:
        name = work.pop()
        if name not in patched.cells or name in cells:
            continue
        master, pins = patched.cells[name]
        if FLOP.match(master) or CLOCK_GATE.match(master) or master in MACRO_OUTPUTS:
            continue
        outputs = [net for pin, net in pins.items() if patched.is_output(master, pin)]
        if not outputs or any(patched.loads.get(net) for net in outputs):
            continue
        removed.append(name)
        del patched.cells[name]
        for pin, net in pins.items():
            if not patched.is_output(master, pin):
                patched.loads[net] = [load for load in patched.loads.get(net, []) if load[1] != name]
                driver = patched.driver.get(net)
                if driver is not None and driver[0] == "cell":
                    work.append(driver[1])
    patched.connect()

    # SELF-CHECK
    # The patched routed netlist must give every sink of the new netlist the same values. This is a
    # simulation, not a proof: the equivalence steps prove the layout's netlist afterwards.
    patched_sim = Simulator(patched, compiled, sources, mask)
    misses = []
    for name in sorted(new_registers):
        if name not in patched.cells:
            misses.append(f"register {name} missing")
        elif patched_sim.value(patched.cells[name][1]["D"]) != new_sim.value(new.cells[name][1]["D"]):
            misses.append(f"register {name} D")
    for bit in new.outputs:
        if not bit.startswith("scan_out") and patched_sim.value(bit) != new_sim.value(bit):
            misses.append(f"output {bit}")
    for name, (master, pins) in new.cells.items():
        if CLOCK_GATE.match(master) or master in MACRO_OUTPUTS:
            for pin, net in pins.items():
                if not new.is_output(master, pin) and pin not in ("CLK", "rclk", "wclk"):
                    if patched_sim.value(patched.cells[name][1][pin]) != new_sim.value(net):
                        misses.append(f"{name}/{pin}")
    if misses:
        fail(f"{len(misses)} sinks differ after the patch, first {misses[:5]}")

    # PATCH
    lines = [f"# Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}."]
    for name in sorted(removed):
        lines.append(f"eco_remove {{{name}}}")
    for name, (master, pins, kind) in sorted(cells.items()):
        connections = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_{'flop' if kind == 'flop' else 'cell'} {{{name}}} {master} {{{connections}}}")
    for cell, pin, net in reconnect:
        lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    flops = sum(1 for item in cells.values() if item[2] == "flop")
    masters = Counter(item[0] for item in cells.values())
    summary = [
        f"ECO-CONES old {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers",
        f"ECO-CONES new {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers",
        f"ECO-CONES registers added {len(added_registers)}, removed {len(removed_registers)}",
        f"ECO-CONES sinks changed {len(changed)}: "
        + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(item[0] for item in changed).items())),
        f"ECO-CONES cells added {len(cells)} ({flops} flops), removed {len(removed)}, reconnected pins {len(reconnect)}",
        f"ECO-CONES nets of the new netlist matched in the routed one {len(reused)}, each proved equal by SAT; "
        f"{len(refused)} candidates with equal values refused by the proof",
        f"ECO-CONES self-check: every register, macro, clock gate and output of the new netlist matches after the patch",
    ]
    if removed_registers:
        fail(f"the new netlist drops registers {removed_registers[:5]}; the patch does not remove registers")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(summary) + "\n\nadded cells by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"{master} {count}\n")
        handle.write("\nremoved cells\n")
        for name in sorted(removed):
            handle.write(f"{name} {old.cells[name][0]}\n")
        handle.write("\ncandidates refused by the proof (new net, routed net)\n")
        for pair in refused:
            handle.write(f"{pair[0]} {pair[1]}\n")
        handle.write("\nreconnected pins\n")
        for cell, pin, net in reconnect:
            handle.write(f"{cell}/{pin} {net}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
