#!/usr/bin/env python3
"""Applies release 2.1's change to 2.0's synthesis netlist."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="2.0's synthesis netlist")
    parser.add_argument("out")
    parser.add_argument("--cells", required=True, help="Verilog lines to add to the top module")
    parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "NET"),
                        help="moves one pin of a cell of 2.0 to a net")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = open(args.cells).read()

    # each moved pin must exist once
    for instance, pin, net in args.connect:
        head = re.escape(instance) + r" \("
        found = list(re.finditer(r"^  \S+ " + head + r"\n(.*?)\n  \);\n", text, re.M | re.S))
        if len(found) != 1:
            sys.exit(f"ERROR {len(found)} cells named {instance}")
        body = found[0].group(1)
        pins = re.findall(r"\." + re.escape(pin) + r"\(", body)
        if len(pins) != 1:
            sys.exit(f"ERROR {instance} has {len(pins)} pins {pin}")
        escaped = f"\\{net} " if not re.fullmatch(r"[A-Za-z_]\w*", net) else net
        new_body = re.sub(r"(\." + re.escape(pin) + r"\()[^)]*?(\s*\))", lambda m: m.group(1) + escaped + ")", body)
        start, end = found[0].span(1)
        text = text[:start] + new_body + text[end:]
        print(f"{instance}/{pin} moved to {net}")

    # wires ahead of the first use, cells at the end of the only module
    if text.count("\nendmodule") != 1:
        sys.exit("ERROR the netlist must hold one module")
    wires = "".join(line + "\n" for line in cells.splitlines() if line.startswith("  wire "))
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        sys.exit("ERROR the netlist declares no wire")
    text = text[:first_wire + 1] + wires + text[first_wire + 1:]
    body = "".join(line + "\n" for line in cells.splitlines() if not line.startswith("  wire "))
    text = text.replace("\nendmodule", "\n" + body + "endmodule", 1)
    open(args.out, "w").write(text)
    added = len(re.findall(r"^  sg13g2_\w+ ", cells, re.M))
    print(f"{added} cells added, {len(args.connect)} pins moved, in {args.out}")


if __name__ == "__main__":
    main()
