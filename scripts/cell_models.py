#!/usr/bin/env python3
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

USAGE = "usage: cell_models.py OUTPUT_DIR LIBERTY..."


def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Yosys leaves out the integrated clock gates, whose behaviour Liberty gives only as a state table, so
# each of them gets a latch model with the pin roles that its Liberty names.
def clock_gates(text):
    gates = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end >= 0 else len(text)]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        if kind.group(1) != "latch_posedge_precontrol":
            sys.exit(f"cell_models: {name} is a {kind.group(1)} gate, which has no model here")
        roles = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 400]
            for role in ("clock", "enable", "test", "out"):
                if re.search(rf"clock_gate_{role}_pin\s*:\s*true", head):
                    roles[role] = pin.group(1)
        if set(roles) != {"clock", "enable", "test", "out"}:
            sys.exit(f"cell_models: {name} names pins only for {sorted(roles)}")
        gates[name] = roles
    return gates


def functions(text):
    """Output pins and their Boolean functions, for the cells without state."""
    table = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
            continue
        pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            found = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", body[pin.end():stop])
            if found:
                table.setdefault(match.group(1), {})[pin.group(1)] = found.group(1)
    return table


def gate_model(name, roles):
    clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
    return f"""module {name} (
  input  logic {clock},
  input  logic {enable},
  input  logic {test},
  output logic {out}
);
  logic enable_latch;
  always_latch begin
    if (!{clock}) begin
      enable_latch = {enable} | {test};
    end
  end
  assign {out} = {clock} & enable_latch;
endmodule
"""


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    libraries = [Path(name) for name in sys.argv[2:]]

    # PLAIN LIBERTY COPIES
    plain = []
    gates = {}
    logic = {}
    for library in libraries:
        if not library.is_file():
            sys.exit(f"cell_models: no Liberty file {library}")
        text = liberty_text(library)
        copy = output / library.name.removesuffix(".gz")
        copy.write_text(text)
        plain.append(copy)
        gates.update(clock_gates(text))
        logic.update(functions(text))

    # VERILOG MODELS
    commands = " ".join(f"read_liberty -ignore_miss_func {copy};" for copy in plain)
    commands += f" write_verilog -noattr {output / 'cells.v'}"
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")

    # CLOCK GATES
    if not gates:
        sys.exit("cell_models: the libraries hold no integrated clock gate")
    (output / "clock_gates.sv").write_text("\n".join(gate_model(name, roles) for name, roles in sorted(gates.items())))

    # CELL FUNCTIONS
    if not logic:
        sys.exit("cell_models: no cell function found in the libraries")
    (output / "functions.json").write_text(json.dumps(logic, indent=0, sort_keys=True))

    for copy in plain:
        copy.unlink()
    cells = len(re.findall(r"^module ", (output / "cells.v").read_text(), re.M))
    print(f"cell_models: {cells} cells from Liberty, {len(gates)} clock gates modelled")


if __name__ == "__main__":
    main()
