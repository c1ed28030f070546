#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the candidate queue macro moved into the keep-out."""
import re
import sys

KEEPOUT_UM = 350.0


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    x = die[2] - int(KEEPOUT_UM * dbu) + 10 * dbu
    y = die[3] - int(KEEPOUT_UM * dbu) + 10 * dbu
    pattern = re.compile(r"(-\s+u_cand_queue[./]u_ram[./]u_macro\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)-?\d+\s+-?\d+")
    text, count = pattern.subn(rf"\g<1>{x} {y}", text)
    if count != 1:
        sys.exit(f"make_bad_floorplan: candidate queue macro not found in {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_floorplan.py PLACED.def BAD.def")
    main(sys.argv[1], sys.argv[2])
