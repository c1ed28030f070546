#!/usr/bin/env python3
"""Top, bad abstract and verdict of the chip-level routing trial of the kpd abstract."""
import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.MULTILINE | re.DOTALL)
RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;)", re.MULTILINE)


def read_pins(text, macro):
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.MULTILINE)
    if not start:
        raise ValueError(f"macro {macro} not found")
    end = text.find(f"\nEND {macro}", start.end())
    if end < 0:
        raise ValueError(f"macro {macro} has no END")
    pins = []
    for match in PIN.finditer(text, start.end(), end):
        body = match.group(2)
        use = re.search(r"^\s*USE (\w+)", body, re.MULTILINE)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.MULTILINE)
        if not use or not direction:
            raise ValueError(f"pin {match.group(1)} has no USE or DIRECTION")
        pins.append((match.group(1), use.group(1), direction.group(1), match))
    if not pins:
        raise ValueError(f"macro {macro} has no pins")
    return pins


def verilog_top(pins, macro, top):
    buses = {}
    order = []
    for name, use, direction, _ in pins:
        if use in ("POWER", "GROUND"):
            continue
        keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)
        if keyword is None:
            raise ValueError(f"pin {name} has direction {direction}")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
        elif re.fullmatch(r"\w+", name):
            base, index = name, None
        else:
            raise ValueError(f"pin name {name} is not a plain or bus name")
        if base not in buses:
            buses[base] = (keyword, set())
            order.append(base)
        if buses[base][0] != keyword:
            raise ValueError(f"bus {base} mixes directions")
        buses[base][1].add(index)
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  {base}" for base in order))
    lines.append(");")
    for base in order:
        keyword, indices = buses[base]
        if indices == {None}:
            lines.append(f"  {keyword} {base};")
        elif None in indices:
            raise ValueError(f"{base} is both a bus and a single pin")
        else:
            high, low = max(indices), min(indices)
            if len(indices) != high - low + 1:
                raise ValueError(f"bus {base} has gaps")
            lines.append(f"  {keyword} [{high}:{low}] {base};")
    lines.append("")
    lines.append(f"  {macro} u_{macro} (")
    lines.append(",\n".join(f"    .{base}({base})" for base in order))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", sum(len(indices) for _, indices in buses.values())


def move_pin(text, pins, name, depth):
    """Moves every shape of one pin inwards by depth microns, away from the edge it touches."""
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.MULTILINE)
    if not size:
        raise ValueError("macro has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    found = [match for pin, _, _, match in pins if pin == name]
    if not found:
        raise ValueError(f"pin {name} not found")
    match = found[0]

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2, 3, 4, 5))
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        side = min(gaps, key=gaps.get)
        dx = {"west": depth, "east": -depth}.get(side, 0.0)
        dy = {"south": depth, "north": -depth}.get(side, 0.0)
        moved = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        return rect.group(1) + " ".join(f"{value:g}" for value in moved) + rect.group(6)

    body, count = RECT.subn(shift, match.group(0))
    if count == 0:
        raise ValueError(f"pin {name} has no RECT")
    return text[:match.start()] + body + text[match.end():]


def read_summary(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            values[parts[0]] = parts[1]
    return values


def judge(summary_path, log_path):
    summary = read_summary(summary_path)
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    needed = ("block_pins", "pin_nets", "routed_nets", "unrouted_nets", "wiring_faults", "violations", "seconds")
    missing = [key for key in needed if key not in summary]
    if missing:
        raise ValueError(f"{summary_path} lacks {', '.join(missing)}")
    counts = {key: int(summary[key]) for key in needed if key != "seconds"}
    errors = re.findall(r"^\[ERROR [A-Z]+-\d+\].*$", log, re.MULTILINE)
    logged = re.findall(r"Number of violations = (\d+)", log)
    router_messages = re.findall(r"^\[(?:WARNING|ERROR) DRT-\d+\].*$", log, re.MULTILINE)

    rows = [
        ("block signal pins", counts["block_pins"]),
        ("pin nets", counts["pin_nets"]),
        ("routed nets", counts["routed_nets"]),
        ("unrouted nets", counts["unrouted_nets"]),
        ("wiring faults (opens, dead ends)", counts["wiring_faults"]),
        ("router violations", counts["violations"]),
        ("router warnings and errors (DRT)", len(router_messages)),
        ("run time, s", summary["seconds"]),
    ]
    for label, value in rows:
        print(f"{label:34s} {value}")
    for key in sorted(summary):
        if key.startswith("pins_"):
            print(f"{key:34s} {summary[key]}")
    for line in router_messages[:20]:
        print(f"    {line}")

    failures = []
    if counts["block_pins"] == 0:
        failures.append("no block pins")
    if counts["pin_nets"] != counts["block_pins"]:
        failures.append(f"{counts['pin_nets']} nets for {counts['block_pins']} pins")
    if counts["routed_nets"] != counts["pin_nets"] or counts["unrouted_nets"]:
        failures.append(f"{counts['unrouted_nets']} nets unrouted")
    if counts["wiring_faults"]:
        failures.append(f"{counts['wiring_faults']} wiring faults")
    if counts["violations"]:
        failures.append(f"{counts['violations']} router violations")
    if not logged:
        failures.append("no violation count in the log")
    elif int(logged[-1]) != counts["violations"]:
        failures.append(f"the report lists {counts['violations']} violations and the log {logged[-1]}")
    if router_messages:
        failures.append(f"{len(router_messages)} router warnings or errors")
    if errors:
        failures.append(f"{len(errors)} errors in the log")
    for failure in failures:
        print(f"FAIL  route trial: {failure}")
    if not failures:
        print(f"PASS  route trial: {counts['pin_nets']} pin nets routed, 0 violations")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the trial top from the abstract")
    top.add_argument("--lef", required=True)
    top.add_argument("--macro", default="kpd")
    top.add_argument("--top", default="kpd_trial_top")
    top.add_argument("--out", required=True)
    bad = commands.add_parser("bad", help="copy the abstract with one pin moved under the obstruction")
    bad.add_argument("--lef", required=True)
    bad.add_argument("--macro", default="kpd")
    bad.add_argument("--pin", required=True)
    bad.add_argument("--depth", type=float, default=5.0, help="microns inwards")
    bad.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="judge the summary and log of a trial run")
    verdict.add_argument("--summary", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        if args.command == "judge":
            sys.exit(0 if judge(args.summary, args.log) else 1)
        with open(args.lef) as handle:
            text = handle.read()
        pins = read_pins(text, args.macro)
        if args.command == "top":
            verilog, bits = verilog_top(pins, args.macro, args.top)
            with open(args.out, "w") as handle:
                handle.write(verilog)
            print(f"{args.top}: {bits} signal ports")
        else:
            with open(args.out, "w") as handle:
                handle.write(move_pin(text, pins, args.pin, args.depth))
            print(f"{args.out}: {args.pin} moved {args.depth:g} um inwards")
    except (OSError, ValueError) as error:
        print(f"FAIL  route trial: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
