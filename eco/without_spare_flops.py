#!/usr/bin/env python3
"""Copy of a flat netlist without its spare flops, for the scan shift check.

The check expects every scan flop on a chain. Spare flops stay off the
chains, and one that a change put into a chain would break it here. After a
change that took spare flops into chains, --free names the spare list of the
changed layout, and only the flops on it are left out.
"""
import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^\s*sg13g2_sdfrbp_\w+\s+(spare_c\d+_\w+)\s*\(.*?\);\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--free", help="spare list (instance in the first column) of the free spares")
    args = parser.parse_args()
    text = open(args.netlist).read()
    free = None
    if args.free:
        with open(args.free) as handle:
            free = {line.split("\t")[0] for line in handle.read().splitlines()[1:] if line}
    kept = []

    def drop(match):
        if free is None or match.group(1) in free:
            return ""
        kept.append(match.group(1))
        return match.group(0)

    stripped, count = SPARE_FLOP.subn(drop, text)
    count -= len(kept)
    if count == 0:
        sys.exit(f"ERROR no spare flop in {args.netlist}")
    open(args.out, "w").write(stripped)
    print(f"{count} spare flops left out of {args.out}" + (f", {len(kept)} kept: {' '.join(kept)}" if kept else ""))


if __name__ == "__main__":
    main()
