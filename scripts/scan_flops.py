#!/usr/bin/env python3
"""Counts the scan flops of a flat netlist by the clock port that reaches them."""
import argparse
import re
import sys

SCAN_FLOP = "sg13g2_sdfrbp"
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.MULTILINE)

# Cells a clock may pass, with their input and output pins
CLOCK_CELLS = (
    (re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_(inv|clkinv)_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_slgcp_\d+$"), "CLK", "GCLK"),
)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        header = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
        if not header:
            raise ValueError(f"module {top} not found in {path}")
        end = text.find("endmodule", header.end())
        if end < 0:
            raise ValueError(f"module {top} has no endmodule")
        self.text = text

        self.inputs = set()
        for high, low, name in PORT.findall(text, header.end(), end):
            if not high:
                self.inputs.add(name)
                continue
            step = 1 if int(low) >= int(high) else -1
            self.inputs.update(f"{name}[{index}]" for index in range(int(high), int(low) + step, step))

        # instances with their text spans
        self.instances = []
        for match in INSTANCE.finditer(text, header.end(), end):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.instances.append((cell, name, pins, match.span()))

    def flops(self):
        return [instance for instance in self.instances if instance[0].startswith(SCAN_FLOP)]


def clock_ports(netlist):
    drivers = {}
    for cell, name, pins, _ in netlist.instances:
        for pattern, source, target in CLOCK_CELLS:
            if pattern.match(cell) and target in pins:
                drivers[pins[target]] = (cell, name, pins.get(source))

    # clock pins back to ports
    reached = {}
    counts = {}
    for cell, name, pins, _ in netlist.flops():
        net = pins.get("CLK")
        path = []
        while net not in reached and net not in netlist.inputs:
            if net is None or net not in drivers or len(path) > 1000:
                raise ValueError(f"clock pin of {name} ({cell}) reaches no input port")
            path.append(net)
            net = drivers[net][2]
        port = reached.get(net, net)
        for step in path:
            reached[step] = port
        counts[port] = counts.get(port, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kpd")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, args.top)
        flops = netlist.flops()
        if not flops:
            raise ValueError(f"no {SCAN_FLOP} cells in {args.netlist}")
        counts = clock_ports(netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_flops: {error}")
    print(f"flops {len(flops)}")
    for port in sorted(counts):
        print(f"clock {port} {counts[port]}")


if __name__ == "__main__":
    main()
