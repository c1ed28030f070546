#!/usr/bin/env python3
"""Spare flops of a layout against their clock: each on a leaf with no clock
gate above it that clocks registers only, and arriving within the range of the
registers around it: those within the report's radius and those on its leaf."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="table of flow/gated/report_spare_clocks.tcl")
    parser.add_argument("--flops", type=int, required=True, help="spare flops that the layout must hold")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="a flop that shares its leaf with registers can arrive a fraction of a picosecond "
                             "before the first of them, so the range is widened by this much")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  report: {error}")
        return 1
    head = re.match(r"# spare flops (\d+), registers (\d+), radius (\S+) um", lines[0]) if lines else None
    if not head or len(lines) < 2 or not lines[1].startswith("flop\t"):
        print("FAIL  report: no header")
        return 1

    failures = 0
    rows = 0
    gated = 0
    shared = 0
    nearby_only = []
    outside = 0
    margins = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 11:
            print(f"FAIL  line {number}: unparsed: {line[:80]}")
            failures += 1
            continue
        flop, driver, gates, others, arrival, neighbours, near_low, near_high, mates, low, high = fields
        rows += 1
        if not gates.isdigit() or not others.isdigit() or arrival == "-" or low == "-" or int(neighbours) + int(mates) == 0:
            print(f"FAIL  {flop}: no clock arrival or no register within {head.group(3)} um")
            failures += 1
            continue
        if int(gates) > 0:
            print(f"FAIL  {flop}: {gates} clock gate(s) above its leaf {driver}")
            gated += 1
            failures += 1
        if int(others) > 0:
            print(f"FAIL  {flop}: its leaf {driver} also clocks {others} cell(s) that are no register")
            shared += 1
            failures += 1
        arrival, low, high = float(arrival), float(low), float(high)
        margins.append(min(arrival - low, high - arrival))
        inside = low - args.tolerance_ps / 1000 <= arrival <= high + args.tolerance_ps / 1000
        if inside and near_low != "-" and not float(near_low) <= arrival <= float(near_high):
            nearby_only.append(f"{flop} {1000 * min(arrival - float(near_low), float(near_high) - arrival):+.0f} ps")
        tolerance = args.tolerance_ps / 1000
        if not low - tolerance <= arrival <= high + tolerance:
            print(f"FAIL  {flop}: arrives at {arrival:.4f} ns, registers around it {low:.4f} to {high:.4f} ns")
            outside += 1
            failures += 1

    if int(head.group(1)) != rows or rows != args.flops:
        print(f"FAIL  count: {rows} rows for {head.group(1)} spare flops in the report and {args.flops} expected")
        failures += 1
    if margins:
        print(f"spare flops {rows}: {gated} behind a clock gate, {shared} on a leaf shared with other cells, {outside} outside their neighbours' range, "
              f"least margin inside the range {min(margins) * 1000:.0f} ps")
    if nearby_only:
        print(f"note: {len(nearby_only)} flop(s) outside the range of the registers within {head.group(3)} um "
              f"alone, inside it with their leaf's registers: {', '.join(nearby_only)}")
    print(f"{'PASS' if failures == 0 else 'FAIL'} spare clocks: {rows} flops, {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
