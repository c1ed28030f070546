#!/usr/bin/env python3
"""Makes a deliberate fault: writes a copy of a netlist with one scan chain broken in its middle."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_flops import SCAN_FLOP, Netlist  # noqa: E402

# cells a link may pass, with their output pin
REPEATERS = (
    (re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_\d+$"), "X"),
    (re.compile(r"sg13g2_(inv|clkinv)_\d+$"), "Y"),
)
SCAN_PIN = re.compile(r"\.SCD\s*\([^()]*\)")


def chain_of(netlist, chain):
    loads = {}
    for index, (cell, _, pins, _) in enumerate(netlist.instances):
        if cell.startswith(SCAN_FLOP) and "SCD" in pins:
            loads.setdefault(pins["SCD"], []).append(index)
        elif "A" in pins and any(pattern.match(cell) for pattern, _ in REPEATERS):
            loads.setdefault(pins["A"], []).append(index)

    # Repair leaves buffers and inverter pairs on the links, which are passed to reach the next scan input.
    def next_flops(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in loads.get(net, []):
                cell, _, pins, _ = netlist.instances[index]
                if cell.startswith(SCAN_FLOP):
                    found.append(index)
                else:
                    pending.extend(pins.get(output) for pattern, output in REPEATERS if pattern.match(cell))
        return found

    flops = []
    net = f"scan_in[{chain}]"
    if net not in netlist.inputs:
        raise ValueError(f"no input port {net}")
    while True:
        found = next_flops(net)
        if not found:
            break
        if len(found) > 1 or found[0] in flops:
            raise ValueError(f"chain {chain} forks or loops after {len(flops)} flops")
        flops.append(found[0])
        net = netlist.instances[found[0]][2].get("Q")
    return flops


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--kind", choices=("skip", "tie"), default="skip",
                        help="skip: a scan input moves to the net two flops back; tie: it is tied low")
    parser.add_argument("--top", default="kpd")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, args.top)
        flops = chain_of(netlist, args.chain)
    except (OSError, ValueError) as error:
        sys.exit(f"make_bad_chain: {error}")
    if len(flops) < 4:
        sys.exit(f"make_bad_chain: chain {args.chain} holds {len(flops)} flops, too few to break")

    # The flop after the middle one loses its link.
    middle = len(flops) // 2
    skipped = netlist.instances[flops[middle]]
    _, name, pins, (start, end) = netlist.instances[flops[middle + 1]]
    if args.kind == "skip":
        source = skipped[2]["SCD"]
    else:
        source = "1'b0"
    text = netlist.text
    instance, count = SCAN_PIN.subn(lambda _: f".SCD({net_text(source)})", text[start:end])
    if count != 1:
        sys.exit(f"make_bad_chain: {name} has {count} scan input pins")

    if args.kind == "skip":
        fault = f"scan input of {name} moved from {pins['SCD']} to {source}, past {skipped[1]}"
    else:
        fault = f"scan input of {name} tied low"
    copy = Path(args.copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(f"// Deliberate scan fault written by tests/scan/make_bad_chain.py: chain {args.chain}, {fault}\n")
        handle.write(text[:start] + instance + text[end:])
    print(f"make_bad_chain: chain {args.chain} of {len(flops)} flops, flop {middle + 2}: {fault}")


if __name__ == "__main__":
    main()
