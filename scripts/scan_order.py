#!/usr/bin/env python3
"""Writes the scan chain order of a flat layout netlist, or checks a netlist against one."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CONSTANT = re.compile(r"\d*'[bBhH][0-9a-fA-FxXzZ]+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
HEADER = "chain\tposition\tinstance\tclock\tinvert"

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(
    rf"""\s*(?:
        (?P<direction>input|output|inout|wire)\s+(?:\[(?P<high>\d+):(?P<low>\d+)\]\s+)?(?P<names>[^;]*);
      | (?P<cell>[A-Za-z_]\w*)\s+(?P<instance>{NAME})\s*\((?P<pins>[^;]*)\)\s*;
      | (?P<end>endmodule)
    )""",
    re.VERBOSE,
)
PIN = r"\.\w+\s*\(\s*(?:\{[^{}]*\}|[^\s(){}]+\s?)?\s*\)"
PIN_LIST = re.compile(rf"\s*(?:{PIN}(?:\s*,\s*{PIN})*)?\s*")
PIN_PARTS = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^\s(){}]+\s?)?\s*\)")


class ScanError(Exception):
    pass


def show(name):
    return name[1:] if name.startswith("\\") else name


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def trace_chains(path):
    # parse
    with open(path) as handle:
        text = handle.read()
    header = re.match(r"\s*module\s+\w+\s*\([^;]*\)\s*;", text)
    if not header:
        raise ScanError(f"{path}: no module header at the start")
    ports = {}
    instances = []
    names = set()
    position = header.end()
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            raise ScanError(f"{path}:{line_of(text, position)}: unparsed statement")
        position = match.end()
        if match["end"]:
            break
        if match["direction"]:
            if match["direction"] == "wire":
                continue
            high, low = match["high"], match["low"]
            for name in match["names"].split(","):
                name = name.strip()
                if high is None:
                    ports[name] = match["direction"]
                    continue
                step = 1 if int(low) >= int(high) else -1
                for index in range(int(high), int(low) + step, step):
                    ports[f"{name}[{index}]"] = match["direction"]
            continue
        name = match["instance"].strip()
        if not PIN_LIST.fullmatch(match["pins"]):
            raise ScanError(f"{path}:{line_of(text, match.start('pins'))}: unparsed pins of {show(name)}")
        if name in names:
            raise ScanError(f"{path}:{line_of(text, match.start())}: instance {show(name)} appears twice")
        names.add(name)
        pins = {pin: (net or "").strip() for pin, net in PIN_PARTS.findall(match["pins"])}
        instances.append((match["cell"], name, pins))
    if text[position:].strip():
        raise ScanError(f"{path}:{line_of(text, position)}: text after endmodule; a flat netlist has one module")

    # drivers by net
    drivers = {}
    multiple = set()
    for instance in instances:
        for pin, net in instance[2].items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                if net in drivers:
                    multiple.add(net)
                drivers[net] = (instance, pin)

    def source(net, what, through_gates=False):
        """Follows a net back through buffers and inverters to the port, constant or cell that drives it."""
        inversions = 0
        seen = set()
        while True:
            if not net:
                raise ScanError(f"{what} is unconnected")
            if net in seen:
                raise ScanError(f"{what}: buffers in a loop at net {show(net)}")
            seen.add(net)
            if CONSTANT.match(net):
                return "constant", net, inversions
            if ports.get(net) == "input":
                return "port", net, inversions
            if net in multiple:
                raise ScanError(f"{what}: net {show(net)} has more than one driver")
            if net not in drivers:
                raise ScanError(f"{what}: net {show(net)} has no driver among the standard cells")
            (cell, name, pins), pin = drivers[net]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins.get("A")
                what = f"{what} (through {show(name)})"
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                return "cell", (cell, name, pin), inversions

    in_ports = sorted((int(index), net) for net in ports for index in re.findall(r"^scan_in\[(\d+)\]$", net))
    out_ports = sorted((int(index), net) for net in ports for index in re.findall(r"^scan_out\[(\d+)\]$", net))
    if not in_ports:
        raise ScanError(f"{path}: no scan_in port")
    if [index for index, _ in in_ports] != list(range(len(in_ports))):
        raise ScanError(f"{path}: scan_in bits are not 0 to {len(in_ports) - 1}")
    if [index for index, _ in out_ports] != [index for index, _ in in_ports]:
        raise ScanError(f"{path}: scan_out bits {len(out_ports)} do not match scan_in bits {len(in_ports)}")
    scan_inputs = {net for _, net in in_ports}

    # scan input of every flop
    flops = {}
    followers = {}
    tied = []
    for cell, name, pins in instances:
        if not SCAN_FLOP.match(cell):
            continue
        flop = show(name)
        what = f"SCD of {flop}"
        kind, driver, inversions = source(pins.get("SCD"), what)
        if kind == "port" and driver in scan_inputs:
            previous = driver
        elif kind == "cell" and SCAN_FLOP.match(driver[0]):
            previous = show(driver[1])
            # a chain through Q_N is legal but inverts
            inversions += 1 if driver[2] == "Q_N" else 0
        elif kind == "constant" or (kind == "cell" and TIE.match(driver[0])):
            enable, enable_driver, _ = source(pins.get("SCE"), f"SCE of {flop}")
            if enable != "constant" and not (enable == "cell" and TIE.match(enable_driver[0])):
                raise ScanError(f"{flop} has SCD tied off but SCE is live, so it is neither on a chain nor a spare")
            tied.append(flop)
            continue
        elif kind == "port":
            raise ScanError(f"{what} comes from input port {driver}, which is no scan_in")
        else:
            raise ScanError(f"{what} comes from {show(driver[1])} ({driver[0]} pin {driver[2]}), "
                            "which is neither a buffer, an inverter nor a scan flop")
        if not pins.get("CLK"):
            raise ScanError(f"CLK of {flop} is unconnected")
        flops[flop] = (pins.get("CLK"), inversions % 2, previous)
        followers.setdefault(previous, []).append(flop)

    # clock root port per flop
    roots = {}
    for flop, (clock, _, _) in flops.items():
        kind, driver, _ = source(clock, f"CLK of {flop}", through_gates=True)
        if kind != "port":
            raise ScanError(f"CLK of {flop} comes from {show(driver[1])} ({driver[0]}), not from a clock port")
        roots[flop] = driver

    # chains from scan_in to scan_out
    for previous, flop_list in followers.items():
        if len(flop_list) > 1:
            raise ScanError(f"scan path branches at {previous}: it feeds SCD of {', '.join(flop_list)}")
    chains = []
    placed = set()
    for (index, start), (_, end) in zip(in_ports, out_ports):
        kind, driver, _ = source(end, end)
        if kind == "cell" and SCAN_FLOP.match(driver[0]):
            last = show(driver[1])
        elif kind == "port" and driver == start:
            last = start
        else:
            source_name = show(driver[1]) if kind == "cell" else driver
            raise ScanError(f"{end} is driven by {source_name}, not by a scan flop")
        chain = []
        current = start
        while current in followers:
            current = followers[current][0]
            if current in placed:
                raise ScanError(f"chain {index} loops back to {current}")
            placed.add(current)
            chain.append(current)
        if current != last:
            raise ScanError(f"chain {index} ends at {current}, but {end} is driven from {last}")
        chains.append(chain)

    # flops no chain reached
    for flop in flops:
        if flop in placed:
            continue
        current = flop
        for _ in range(len(flops)):
            current = flops[current][2]
            if current == flop:
                raise ScanError(f"scan path loops through {flop} and reaches no scan_in")
            if current not in flops:
                break
        raise ScanError(f"{flop} is on no chain: its scan path goes back to {current}, not to a scan_in port")

    rows = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            rows.append([str(index), str(position), flop, show(flops[flop][0]), str(flops[flop][1])])
    summary = []
    for index, chain in enumerate(chains):
        clocks = ",".join(sorted({roots[flop] for flop in chain})) or "-"
        summary.append(f"chain {index} length {len(chain)} clock {clocks}")
    summary.append(f"off chain {len(tied)} flops with SCD and SCE tied off")
    return rows, [len(chain) for chain in chains], summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="trace the chains and write their order")
    write.add_argument("netlist")
    write.add_argument("--out", required=True, help="order file (TSV)")
    check = modes.add_parser("check", help="trace the chains and compare with an order file")
    check.add_argument("netlist")
    check.add_argument("--order", required=True, help="order file (TSV) written by the write mode")
    args = parser.parse_args()

    try:
        rows, lengths, summary = trace_chains(args.netlist)
    except (OSError, UnicodeDecodeError, ScanError) as error:
        if args.mode == "check":
            print(f"FAIL  {error}")
        else:
            print(f"scan_order: {error}", file=sys.stderr)
        return 1
    for line in summary:
        print(line)

    if args.mode == "write":
        try:
            with open(args.out, "w") as handle:
                handle.write(HEADER + "\n")
                handle.writelines("\t".join(row) + "\n" for row in rows)
        except OSError as error:
            print(f"scan_order: {error}", file=sys.stderr)
            return 1
        print(f"wrote {len(rows)} flops in {len(lengths)} chains to {args.out}")
        return 0

    try:
        with open(args.order) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  order file: {error}")
        return 1
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        print(f"FAIL  {args.order}:1: header is not '{HEADER}'")
        return 1

    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if (len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit()
                or not fields[2] or not fields[3] or fields[4] not in ("0", "1")):
            print(f"FAIL  {args.order}:{number}: unparsed line: {line[:100]}")
            return 1
        if number - 2 >= len(rows):
            print(f"FAIL  {args.order}:{number}: chain {fields[0]} position {fields[1]} {fields[2]} "
                  f"is past the end of the traced chains ({len(rows)} flops)")
            return 1
        expected = rows[number - 2]
        if fields[:2] != expected[:2]:
            print(f"FAIL  {args.order}:{number}: chain {fields[0]} position {fields[1]} {fields[2]} "
                  f"where chain {expected[0]} position {expected[1]} is due")
            return 1
        if fields != expected:
            print(f"FAIL  {args.order}:{number}: chain {fields[0]} position {fields[1]}: file has "
                  f"{fields[2]} clock {fields[3]} invert {fields[4]}, netlist has "
                  f"{expected[2]} clock {expected[3]} invert {expected[4]}")
            return 1
    if len(lines) - 1 < len(rows):
        missing = rows[len(lines) - 1]
        print(f"FAIL  {args.order}: ends after {len(lines) - 1} flops; netlist continues with "
              f"chain {missing[0]} position {missing[1]} {missing[2]}")
        return 1

    print(f"PASS  {len(lengths)} chains, {len(rows)} flops, lengths {' '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
