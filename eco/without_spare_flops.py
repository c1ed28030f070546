#!/usr/bin/env python3
"""Copy of a flat netlist without its spare flops, for the scan shift check.

The check expects every scan flop on a chain. Spare flops stay off the
chains, and one that a change put into a chain would break it here.
"""
import re
import sys

SPARE_FLOP = re.compile(r"^\s*sg13g2_sdfrbp_\w+\s+spare_c\d+_\w+\s*\(.*?\);\n", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: without_spare_flops.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    stripped, count = SPARE_FLOP.subn("", text)
    if count == 0:
        sys.exit(f"ERROR no spare flop in {sys.argv[1]}")
    open(sys.argv[2], "w").write(stripped)
    print(f"{count} spare flops left out of {sys.argv[2]}")


if __name__ == "__main__":
    main()
