#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_arrivals(path):
    header = None
    latencies = []
    sinks = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# internal latency "):
            latencies.append(line[len("# internal latency "):].strip())
            continue
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: line not read: {line}")
        kind, instance, pin, gated, early, late = fields
        sinks.append({"kind": kind, "instance": instance, "pin": pin, "gated": gated == "1",
                      "early": float(early), "late": float(late)})
    if not sinks:
        raise ValueError(f"{path}: no clock pins")
    if header is None:
        raise ValueError(f"{path}: no header line")
    if not latencies and any(sink["kind"] == "macro" for sink in sinks):
        raise ValueError(f"{path}: macro clock pins but no internal latency lines")
    return header, sinks, latencies


def group(sink):
    unit = sink["instance"].split(".")[0] if "." in sink["instance"] else "top level"
    return f"{unit}, {'behind row gates' if sink['gated'] else 'on the tree'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=2, metavar=("NAME", "ARRIVALS"), required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    corners = {}
    try:
        for name, path in arguments.corner:
            corners[name] = read_arrivals(path)
    except (OSError, ValueError) as error:
        print(f"FAIL clock arrivals not read: {error}")
        sys.exit(1)
    names = list(corners)
    keys = [[(sink["instance"], sink["pin"]) for sink in corners[name][1]] for name in names]
    if any(sorted(other) != sorted(keys[0]) for other in keys[1:]):
        print("FAIL clock the corners list different clock pins")
        sys.exit(1)

    # FIGURES
    # Skew is the latest late arrival less the earliest early one, as the timer's latency report counts
    # it, so that it includes the constraints' derates on the tree.
    failures = 0
    lines = []
    extremes = []
    for name in names:
        sinks = corners[name][1]
        early = min(sinks, key=lambda sink: sink["early"])
        late = max(sinks, key=lambda sink: sink["late"])
        skew = late["late"] - early["early"]
        insertion = late["late"]
        skew_ok = skew <= arguments.skew_limit
        insertion_ok = insertion <= arguments.insertion_limit
        failures += (not skew_ok) + (not insertion_ok)
        spread = insertion - min(sink["late"] for sink in sinks)
        macros = sum(sink["kind"] == "macro" for sink in sinks)
        print(f"{'PASS' if skew_ok else 'FAIL'} skew {name}: {skew:.1f} ps (limit {arguments.skew_limit:g}) over "
              f"{len(sinks) - macros} flop and {macros} macro clock pins, earliest {early['instance']}/{early['pin']} "
              f"{early['early']:.1f} ps, latest {late['instance']}/{late['pin']} {late['late']:.1f} ps; "
              f"late arrivals alone spread {spread:.1f} ps")
        print(f"{'PASS' if insertion_ok else 'FAIL'} insertion {name}: {insertion:.1f} ps "
              f"(limit {arguments.insertion_limit:g}) at {late['instance']}/{late['pin']}")
        lines.append(f"{name:<6} {skew:8.1f} {insertion:11.1f}   {corners[name][0]}")
        extremes.append(f"{name:<6} earliest {early['kind']} {early['instance']}/{early['pin']} {early['early']:.1f}, "
                        f"latest {late['kind']} {late['instance']}/{late['pin']} {late['late']:.1f}")

    # HAND-OFF REPORT
    # Early arrivals are the shortest clock paths with the early derate, late ones the longest with the late
    # derate; a macro pin includes its internal latency from Liberty.
    report = [
        "Clock arrivals of mdp at its clock pins, rising edge of clk, in ps",
        f"Written by scripts/clock_report.py; skew limit {arguments.skew_limit:g} ps, "
        f"insertion limit {arguments.insertion_limit:g} ps",
        "",
        "corner     skew   insertion   source",
        *lines,
        "",
        "Pins that set the skew",
        "",
        *extremes,
        "",
        "Internal clock latency of the macros, from their timing models",
        "",
        *sorted(set(latency for name in names for latency in corners[name][2])),
        "",
        "Macros",
        "",
        f"{'instance':<48} {'pin':<5}" + "".join(f" {name + ' early':>9} {name + ' late':>9}" for name in names),
    ]
    tables = [{(sink["instance"], sink["pin"]): sink for sink in corners[name][1]} for name in names]
    macro_keys = sorted(key for key, sink in tables[0].items() if sink["kind"] == "macro")
    for key in macro_keys:
        report.append(f"{key[0]:<48} {key[1]:<5}" +
                      "".join(f" {table[key]['early']:9.1f} {table[key]['late']:9.1f}" for table in tables))

    report += ["", "Flop groups (earliest early arrival, mean and latest late arrival)", "",
               f"{'group':<40} {'flops':>6}" +
               "".join(f" {name + ' early':>9} {name + ' mean':>9} {name + ' late':>9}" for name in names)]
    groups = {}
    for key, sink in tables[0].items():
        if sink["kind"] == "flop":
            groups.setdefault(group(sink), []).append(key)

    def order(name):
        unit = re.sub(r"\[(\d+)\]", lambda match: f"[{int(match.group(1)):04d}]", name)
        return (name.startswith("top level"), unit)

    for label in sorted(groups, key=order):
        members = groups[label]
        row = f"{label:<40} {len(members):>6}"
        for table in tables:
            early = min(table[key]["early"] for key in members)
            mean = sum(table[key]["late"] for key in members) / len(members)
            late = max(table[key]["late"] for key in members)
            row += f" {early:9.1f} {mean:9.1f} {late:9.1f}"
        report.append(row)

    path = Path(arguments.report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(report) + "\n")
    print(f"clock report written to {path}")
    if failures:
        print(f"check_clock: {failures} figures out of limits")
        sys.exit(1)
    print("check_clock: skew and insertion within limits at every corner")


if __name__ == "__main__":
    main()
