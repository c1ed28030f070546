#!/usr/bin/env python3
"""Share of the standard-cell area that the hold repair's buffers take in a kpd layout."""
import argparse
import re
import sys

from layout_def import InputError, read_def, read_lef_cells

# The hold repair names each buffer that it inserts hold<N>
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True, help="DEF of a layout after clock tree synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the standard-cell area")
    args = parser.parse_args()
    try:
        cells = read_lef_cells(args.lef)
        design = read_def(args.defin)
        unknown = sorted({master for _, master in design["components"] if master not in cells})
        if unknown:
            raise InputError(f"masters without a LEF view: {', '.join(unknown[:5])}")
        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        for name, master in design["components"]:
            cell = cells[master]
            if not cell["class"].startswith("CORE") or cell["class"].startswith(PHYSICAL):
                continue
            cell_area += cell["area"]
            if HOLD_BUFFER.match(name):
                hold_area += cell["area"]
                hold_count += 1
        if cell_area == 0:
            raise InputError(f"no standard cells in {args.defin}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  hold buffers: input not read ({error})")
        sys.exit(2)

    share = 100 * hold_area / cell_area
    passed = share < args.limit
    print(f"{'PASS' if passed else 'FAIL'}  hold buffers {share:.2f}% of the standard-cell area (limit {args.limit:g}%): "
          f"{hold_count} buffers, {hold_area:,.0f} of {cell_area:,.0f} um2 in {args.defin}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
