#!/usr/bin/env python3
"""Worst paths by group and clock insertion delays, read from a sign-off run's timing tables."""

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
GROUPS = (
    ("macro_read", "macro read to register"),
    ("macro_write", "register to macro input"),
    ("input_port", "input port to register"),
    ("output_port", "register to output port"),
    ("crossing", "clock crossing (max delay)"),
    ("register", "register to register"),
    ("reset", "reset recovery or removal"),
)


class InputError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    slacks, sinks, macro_pins, ports = [], {}, set(), set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: slack line with {len(fields)} fields")
            side, check, _, slack, end, start = fields[1:]
            slacks.append((side, check, float(slack), start, end))
        elif kind == "sink":
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: sink line with {len(fields)} fields")
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif kind == "macro_pin":
            macro_pins.add(fields[1])
        elif kind == "port":
            ports.add(fields[1])
    if not slacks or not sinks:
        raise InputError(f"{path}: no slack or no sink lines")
    return slacks, sinks, macro_pins, ports


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(start, end, clock_of, macros, ports):
    if start in ports:
        return "input_port"
    if end in ports:
        return "output_port"
    if instance(start) in macros:
        return "macro_read"
    if instance(end) in macros:
        return "macro_write"
    start_clock = clock_of.get(instance(start))
    end_clock = clock_of.get(instance(end))
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    return "register"


def worst_paths(run, mode, corner, side, count):
    slacks, sinks, macro_pins, ports = read_table(run / "timing" / mode / corner / "sta.tsv")
    macros = {instance(pin) for pin in macro_pins}
    clock_of = {instance(pin): clock for clock, pins in sinks.items() for pin in pins}
    groups = {name: [] for name, _ in GROUPS}
    checks = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[side]
    resets = {"max": "recovery", "min": "removal"}[side]
    for row_side, check, slack, start, end in slacks:
        if row_side != side:
            continue
        if check == resets:
            groups["reset"].append((slack, start, end))
        elif check in checks:
            groups[classify(start, end, clock_of, macros, ports)].append((slack, start, end))
    return {name: sorted(rows)[:count] for name, rows in groups.items()}


def report_excerpt(path, lines):
    """The first path of a report, as the report gives it: start, end, group and slack."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    keep = []
    for line in path.read_text().splitlines():
        if re.match(r"^(Startpoint|Endpoint|Path Group):", line) or "slack (" in line:
            keep.append(line.strip())
        if "slack (" in line:
            break
    if not keep or "slack (" not in keep[-1]:
        raise InputError(f"{path}: no path with a slack line")
    return keep[:lines]


def paths(args):
    run = Path(args.run)
    for side, corner, title in (("max", args.setup_corner, "setup"), ("min", args.hold_corner, "hold")):
        groups = worst_paths(run, args.mode, corner, side, args.count)
        print(f"{title} at {corner}, mode {args.mode} ({run})")
        for name, label in GROUPS:
            rows = groups[name]
            if not rows:
                print(f"  {label}: no path timed")
                continue
            for slack, start, end in rows:
                print(f"  {label:28} {slack:+8.3f} ns  {start} -> {end}")
        report = run / "timing" / args.mode / corner / f"{title}.rpt"
        print(f"  first path of {report.relative_to(run)}:")
        for line in report_excerpt(report, 6):
            print(f"    {line}")
        print()


def insertion(args):
    run = Path(args.run)
    print(f"clock insertion delay at the register clock pins, mode {args.mode} ({run})")
    print(f"{'clock':6} {'corner':16} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7}  ns")
    for corner in CORNERS:
        _, sinks, _, _ = read_table(run / "timing" / args.mode / corner / "sta.tsv")
        for clock in sorted(sinks):
            values = list(sinks[clock].values())
            print(f"{clock:6} {corner:16} {len(values):6} {min(values):7.3f} {statistics.mean(values):7.3f} {max(values):7.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=("paths", "insertion"))
    parser.add_argument("--run", required=True, help="output folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=3, help="paths shown in each group")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    args = parser.parse_args()
    try:
        paths(args) if args.what == "paths" else insertion(args)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  timing summary: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
