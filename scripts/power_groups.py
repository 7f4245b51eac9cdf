#!/usr/bin/env python3
"""Sign-off power of one run by group and by unit, from its report, instance table and activity."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def clock_pin_energy(liberty):
    """Rise and fall energy (pJ) of each clock pin of the macro's Liberty."""
    text = liberty.read_text()
    energies = {}
    for match in re.finditer(r"pin\((\w+)\)\s*\{", text):
        start = match.end()
        depth = 1
        end = start
        while depth:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = {}
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            if not found:
                fail(f"no {edge} table on clock pin {match.group(1)} in {liberty}")
            numbers = [float(value) for value in found.group(1).split(",")]
            if max(numbers) != min(numbers):
                fail(f"{edge} of {match.group(1)} depends on slew; this script takes one value")
            values[edge] = numbers[0]
        energies[match.group(1)] = values
    if not energies:
        fail(f"no clock pin in {liberty}")
    return energies


def activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        fail(f"no activity in {path}")
    return rates


UNIT = re.compile(r"^(g_copy\[\d+\]\.u_\w+|u_\w+)")


def unit_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "SRAM macros"
    if name.startswith("spare_"):
        return "spare cells"
    found = UNIT.match(name)
    if found:
        return re.sub(r"\[\d+\]", "[k]", found.group(1))
    if cell.startswith(("SDFH", "DFF")):
        return "port and pipe registers (top)"
    return "logic, tree and repair cells without a unit name"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    table_path = args.run / "power" / "instances.tsv"
    activity_path = args.run / "activity" / "activity.tcl"
    liberty_path = args.run / "power" / "macro0.lib"
    for path in (report_path, table_path, activity_path, liberty_path):
        if not path.is_file():
            fail(f"missing {path}")

    figures = json.loads(report_path.read_text())["figures"]
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "leakage_power_mw", "workload_ns")
    for key in needed:
        if key not in figures:
            fail(f"report.json has no figure {key}")

    with table_path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{table_path} is empty")
    energies = clock_pin_energy(liberty_path)
    rates = activity(activity_path)

    macros = [row for row in rows if row["cell"] == args.macro]
    if not macros:
        fail(f"no instance of {args.macro} in {table_path}")

    # SRAM GROUPS
    clock_pins = defaultdict(float)
    for row in macros:
        for pin, energy in energies.items():
            name = f"{row['instance']}.{pin}"
            if name not in rates:
                fail(f"no activity for {name}")
            # Toggles per second, half rising and half falling, at the Liberty's pJ.
            clock_pins[pin] += rates[name] / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-12
    macro_internal = sum(float(row["internal_w"]) for row in macros)
    macro_switching = sum(float(row["switching_w"]) for row in macros)
    macro_leakage = sum(float(row["leakage_w"]) for row in macros)
    macro_total = sum(float(row["total_w"]) for row in macros)
    clock_total = sum(clock_pins.values())
    data_pins = macro_internal + macro_switching - clock_total
    if data_pins < -1e-6:
        fail(f"clock pins ({clock_total * 1e3:.3f} mW) exceed the macros' internal power ({macro_internal * 1e3:.3f} mW)")
    fixed = figures["macro_power_mw"] - macro_total * 1e3

    total = figures["power_mw"]
    print(f"# run {args.run}, workload {figures['workload_ns']:.0f} ns")
    print(f"{'group':44s} {'mW':>9s} {'share':>7s}")
    groups = [(f"SRAM clock pins, {pin}", clock_pins[pin] * 1e3) for pin in sorted(clock_pins)]
    groups += [
        ("SRAM data pins", data_pins * 1e3),
        ("SRAM leakage", macro_leakage * 1e3),
        (f"SRAM fixed ({len(macros)} x the configured macro power)", fixed),
        ("clock tree", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("logic", figures["combinational_power_mw"]),
    ]
    for name, value in groups:
        print(f"{name:44s} {value:9.3f} {value / total:7.1%}")
    print(f"{'total':44s} {total:9.3f}")
    summed = sum(value for _, value in groups)
    if abs(summed - total) > 0.01:
        fail(f"the groups add up to {summed:.3f} mW, not {total:.3f} mW")
    print(f"{'leakage, inside the groups above':44s} {figures['leakage_power_mw']:9.3f} "
          f"(SRAMs {macro_leakage * 1e3:.3f}, cells {figures['leakage_power_mw'] - macro_leakage * 1e3:.3f})")

    # UNITS
    units = defaultdict(lambda: [0, 0.0])
    for row in rows:
        unit = unit_of(row["instance"], row["cell"])
        units[unit][0] += 1
        units[unit][1] += float(row["total_w"]) * 1e3
    print()
    print(f"{'unit (instances by name; the fixed SRAM power left out)':60s} {'cells':>7s} {'mW':>9s}")
    for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:60s} {count:7d} {value:9.3f}")

    # SPARES
    # Their flops sit on the clock tree, whose share at their pins is in the flops' internal power.
    spares = [row for row in rows if row["instance"].startswith("spare_")]
    if spares:
        flops = [row for row in spares if row["cell"].startswith("SDFH")]
        print()
        print(f"spare cells: {len(spares)}, of which {len(flops)} flops; "
              f"internal {sum(float(row['internal_w']) for row in spares) * 1e3:.4f} mW "
              f"(flops {sum(float(row['internal_w']) for row in flops) * 1e3:.4f}), "
              f"switching {sum(float(row['switching_w']) for row in spares) * 1e3:.4f} mW, "
              f"leakage {sum(float(row['leakage_w']) for row in spares) * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
