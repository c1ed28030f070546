#!/usr/bin/env python3
"""Power of a signed-off kpd layout by group of cells, by register class and
by unit, and the duty of every clock gate, from the sign-off's power run
(power/instances.tsv, activity/activity.tcl) and the layout's netlist."""
import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


def read_netlist(path):
    """Cells with their master and pin nets, from a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
    if not cells:
        raise InputError(f"no cell read from {path}")
    return cells


def read_activity(path):
    """Toggle rate (transitions a second) of each pin or port."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().splitlines()
    # The file ends with the loop that applies the table
    tail = 0
    while lines and not lines[-1 - tail].startswith("set "):
        tail += 1
    if tail > 8 or not any(line.startswith("foreach") for line in lines[len(lines) - tail:]):
        raise InputError(f"{path} does not end as a table of activities and the loop that applies it")
    for line in lines[:len(lines) - tail]:
        if True:
            match = pattern.match(line.strip())
            if not match:
                raise InputError(f"unparsed line in {path}: {line[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            rates[name] = float(match.group(2))
    if "clk" not in rates:
        raise InputError(f"no activity of clk in {path}")
    return rates


def read_power(path):
    power = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            raise InputError(f"{path}: unexpected header {head}")
        column = head.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[column]))
    return power


def group_name(instance):
    """A register's variable, without indexes and the cell suffix."""
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def unit_name(instance):
    if instance.startswith("spare_c"):
        return "spare cells"
    parts = instance.split(".")
    if parts[0].startswith("g_lane["):
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if len(parts) > 1 else "kpd (top)"


def kind_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if re.match(r"sg13g2_s?dfrbp", master):
        return "Flip-flops"
    if "gcp" in master:
        return "Clock gates"
    if re.match(r"clk(buf|load|inv)", name):
        return "Clock tree buffers and inverters"
    if re.match(r"sg13g2_(decap|fill|antenna)", master):
        return "Decap, fill and antenna cells"
    return "Other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run that passed its power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--gates", help="write each clock gate's registers and duty here (tab separated)")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
        rates = read_activity(f"{args.run}/activity/activity.tcl")
        power = read_power(f"{args.run}/power/instances.tsv")
    except (OSError, InputError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    missing = [name for name in power if name not in cells and not re.match(r"(FILLER|DECAP|TAP|PHY|ANTENNA)", name)]
    if len(missing) > 0.001 * len(power):
        print(f"ERROR {len(missing)} instances of the power run are not in the netlist, such as {missing[:3]}",
              file=sys.stderr)
        return 2
    clock_rate = rates["clk"]
    total = sum(value for _, value in power.values())

    def rate(pin):
        return rates.get(pin)

    # Groups of cells
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, value) in power.items():
        kind = kind_of(name, master)
        groups[kind][0] += 1
        groups[kind][1] += value
    print(f"Power {total * 1e3:.1f} mW")
    print()
    print("| Group | Cells | Power |")
    print("|---|---|---|")
    for kind, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"| {kind} | {count:,} | {value * 1e3:.1f} mW |")

    # Registers by class: clock-pin toggles against clk, Q toggles against a cycle
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    unrated = 0
    for name, (master, pins) in cells.items():
        if not re.match(r"sg13g2_s?dfrbp", master):
            continue
        clock, output = rate(f"{name}.CLK"), rate(f"{name}.Q")
        if clock is None or output is None:
            unrated += 1
            continue
        value = power.get(name, (master, 0.0))[1]
        share = clock / clock_rate
        quiet = output / clock_rate < 0.02
        if share >= 0.97:
            key = f"Clocked on every cycle, {'Q toggles on under 2% of cycles' if quiet else 'busier'}"
        elif share >= 0.5:
            key = f"Behind a gate open 50% to 97% of cycles, {'quiet' if quiet else 'busy'}"
        elif share > 0.0:
            key = "Clocked on under half of the cycles"
        else:
            key = "Never clocked on the workload"
        classes[key][0] += 1
        classes[key][1] += value
        unit = units[unit_name(name)]
        unit[0] += 1
        unit[1] += value
        if share >= 0.97 and quiet:
            unit[2] += 1
            unit[3] += value
    if unrated > 0.001 * len(cells):
        print(f"ERROR {unrated} registers have no activity on CLK or Q", file=sys.stderr)
        return 2
    print()
    print("| Registers by class | Flops | Power | Each |")
    print("|---|---|---|---|")
    for key, (count, value) in sorted(classes.items()):
        print(f"| {key} | {count:,} | {value * 1e3:.1f} mW | {value / count * 1e6:.2f} uW |")
    print()
    print("| Unit | Flops | Register power | Quiet on every cycle | Their power |")
    print("|---|---|---|---|---|")
    for unit, (count, value, quiet, quiet_value) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"| {unit} | {count:,} | {value * 1e3:.1f} mW | {quiet:,} | {quiet_value * 1e3:.1f} mW |")

    # Each clock gate: the registers behind it, through the tree's buffers
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin in ("CLK", "A"):
            if pin in pins:
                loads[pins[pin]].append(name)

    def registers_behind(net, depth=0):
        found = []
        for name in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r"sg13g2_s?dfrbp", master) and pins.get("CLK") == net:
                found.append(name)
            elif depth < 12 and kind_of(name, master) == "Clock tree buffers and inverters":
                found += registers_behind(pins.get("X") or pins.get("Y"), depth + 1)
        return found

    gated = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    rows = []
    for name, (master, pins) in sorted(cells.items()):
        if "gcp" not in master:
            continue
        registers = registers_behind(pins.get("GCLK"))
        duty = (rate(f"{name}.GCLK") or 0.0) / (rate(f"{name}.CLK") or clock_rate)
        source = "inferred" if name.startswith("clockgate") else "RTL"
        group = group_name(registers[0]) if registers else "-"
        value = sum(power.get(register, ("", 0.0))[1] for register in registers) + power.get(name, ("", 0.0))[1]
        rows.append((name, source, pins.get("CLK"), group, len(registers), duty, value))
        entry = gated[(source, group)]
        entry[0] += 1
        entry[1] += len(registers)
        entry[2] += duty * len(registers)
        entry[3] += value
    print()
    print("| Gates | Registers behind them | Source | Gates | Bits | Mean duty | Power, gates and registers |")
    print("|---|---|---|---|---|---|---|")
    for (source, group), (count, bits, weighted, value) in sorted(gated.items(), key=lambda item: -item[1][1]):
        duty = weighted / bits if bits else 0.0
        print(f"| | {group} | {source} | {count} | {bits} | {duty:.1%} | {value * 1e3:.2f} mW |")
    if args.gates:
        with open(args.gates, "w") as out:
            out.write("# Clock gates of the layout, generated by scripts/power_groups.py\n")
            out.write("gate\tsource\tclock\tregisters\tbits\tduty\tpower_mw\n")
            for name, source, clock, group, bits, duty, value in rows:
                out.write(f"{name}\t{source}\t{clock}\t{group}\t{bits}\t{duty:.4f}\t{value * 1e3:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
