#!/usr/bin/env python3
"""Starting utilization of kpd: cell plus macro area over the core less the keep-out."""
import argparse
import re
import sys

from layout_def import InputError, read_def, read_lef_cells

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def core_of(rows):
    heights = sorted({y for _, _, y, _, _, _ in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if row_height <= 0:
        raise InputError("the rows give no row height")
    return (min(x for _, x, _, _, _, _ in rows), min(y for _, _, y, _, _, _ in rows),
            max(x + count * step for _, x, _, count, _, step in rows), max(heights) + row_height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def netlist_masters(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    if not masters:
        raise InputError(f"no instances in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--netlist", help="synthesized netlist, whose cells count in place of the DEF's")
    parser.add_argument("--target", type=float, default=62.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    args = parser.parse_args()
    try:
        cells = read_lef_cells(args.lef)
        design = read_def(args.defin)
        core = core_of(design["rows"])

        # The keep-out is the placement blockage in the die's north-east corner
        die = design["die"]
        corner = [box for kind, box in design["blockages"]
                  if kind == "PLACEMENT" and abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3]
        if len(corner) != 1:
            raise InputError(f"{len(corner)} placement blockages in the north-east corner, one expected")
        free_core = area(core) - area(intersection(core, corner[0]))

        masters = [master for _, master in design["components"]]
        source = args.defin
        if args.netlist:
            masters = netlist_masters(args.netlist)
            source = args.netlist
        unknown = sorted({master for master in masters if master not in cells})
        if unknown:
            raise InputError(f"masters without a LEF view: {', '.join(unknown[:5])}")
        physical = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
        macro_area = sum(cells[master]["area"] for master in masters if cells[master]["class"].startswith("BLOCK"))
        cell_area = sum(cells[master]["area"] for master in masters
                        if cells[master]["class"].startswith("CORE") and not cells[master]["class"].startswith(physical))
        if macro_area == 0 or cell_area == 0:
            raise InputError(f"no cells or no macros in {source}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  start utilization: input not read ({error})")
        sys.exit(2)

    utilization = 100 * (cell_area + macro_area) / free_core
    passed = abs(utilization - args.target) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'}  start utilization {utilization:.1f}% (target {args.target:g}% "
          f"within {args.tolerance:g}): cells {cell_area:,.0f} um2 and macros {macro_area:,.0f} um2 of {source}, "
          f"core less keep-out {free_core:,.0f} um2")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
