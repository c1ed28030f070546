#!/usr/bin/env python3
"""Writes a copy of a floorplan DEF whose rows stop at four fifths of the core height."""
import re
import sys


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    rows = [(index, int(match.group(1))) for index, line in enumerate(lines)
            for match in [re.match(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", line)] if match]
    if not rows:
        sys.exit(f"make_bad_core: no rows in {source}")
    low = min(y for _, y in rows)
    high = max(y for _, y in rows)
    cut = low + 0.8 * (high - low)
    dropped = {index for index, y in rows if y > cut}
    with open(target, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_core.py FLOORPLAN.def BAD.def")
    main(sys.argv[1], sys.argv[2])
