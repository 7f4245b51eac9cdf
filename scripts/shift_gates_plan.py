#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

DRIVEN_BY_BENCH = ("clk", "scan_en", "rst_n")


def fail(message):
    print(f"SHIFT FAIL {message}")
    sys.exit(1)


def macro_clocks(path):
    """The cell of a macro's Liberty and its clock pins, in the order of the file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the macro's timing model: {error}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one macro")
    clocks = []
    pins = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        if pin.group(1) == "pin" and re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            clocks.append(pin.group(2))
    if not clocks:
        fail(f"{path} names no clock pin of {cells[0]}")
    return cells[0], clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("functions")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--macros", type=int, required=True)
    arguments = parser.parse_args()

    cell, clocks = macro_clocks(arguments.liberty)
    try:
        functions = json.loads(Path(arguments.functions).read_text())
        netlist = Netlist(arguments.netlist, functions)
    except (OSError, ValueError, IndexError, NetlistError) as error:
        fail(f"netlist {arguments.netlist} not read: {error}")
    names = [name for name, _, _, _ in netlist.ports]
    for port in DRIVEN_BY_BENCH:
        if port not in names:
            fail(f"the netlist has no port {port}")

    # MACRO CLOCK PINS
    macros = [instance for instance in netlist.instances if instance.master == cell]
    if len(macros) != arguments.macros:
        fail(f"{len(macros)} instances of {cell} in {arguments.netlist}, not {arguments.macros}")
    drivers = Counter()
    for macro in macros:
        for pin in clocks:
            net = macro.pins.get(pin)
            driver = None if net is None else netlist.driver.get(net)
            if driver is None:
                fail(f"{macro.name} {pin} has no driver")
            drivers[driver[1] if driver[0] == "port" else driver[1].master] += 1

    # BENCH HEADER
    declarations = []
    inputs = []
    for name, direction, msb, lsb in netlist.ports:
        if name in ("clk", "scan_en"):
            continue
        kind = "logic" if direction == "input" else "wire"
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        declarations.append(f"{kind}{vector} {name};")
        if direction == "input" and name != "rst_n":
            inputs.append(name)
    input_bits = sum(len(netlist.bits(name)) for name in inputs)
    pin_names = ", ".join(f'"{pin}"' for pin in clocks)
    connected = ", ".join(reversed(clocks))
    header = [
        f"localparam int MACROS = {len(macros)};",
        f"localparam int PINS = {len(clocks)};",
        f"localparam string PIN_NAMES [PINS] = '{{{pin_names}}};",
        f"localparam int INPUT_BITS = {input_bits};",
        *declarations,
        "`define SHIFT_INPUTS {" + ", ".join(inputs) + "}",
        f"bind {cell} shift_gates_probe #(.PINS({len(clocks)})) u_shift_probe (.clocks({{{connected}}}));",
        "",
    ]
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "shift_gates_plan.svh").write_text("\n".join(header))
    driven = ", ".join(f"{master} ({count})" for master, count in sorted(drivers.items()))
    print(f"SHIFT {len(macros)} instances of {cell} in {arguments.netlist}, clock pins {', '.join(clocks)}; "
          f"the {len(macros) * len(clocks)} pins are driven by {driven}")


if __name__ == "__main__":
    main()
