#!/usr/bin/env python3
"""Holds a placed kpd layout and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

# Targets of the specification
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_UM = 350.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
TILE_BUFFER = re.compile(r"^u_tile_sched[./]u_tile_buf([01])[./]u_macro$")

# Scan chains: chains 0 to 14 hold the clk flops and chain 15 the pclk flops
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]
REPEATER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
FIRST_STAGE = re.compile(r"[./]first_stage\$")
FANOUT_LIMIT = 8

# Flow settings the checks read
SETTINGS = ["KPD_UTILIZATION", "KPD_KEEPOUT", "KPD_PIN_HALO", "KPD_SIDE_HALO",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return settings


def read_lef(paths):
    """Size of each macro and the direction of each of its pins."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes, directions


def read_netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters.append(match.group(1))
    if not masters:
        raise CheckError(f"no instances in {path}")
    return masters


def statements(section_text):
    """Splits a DEF section body into its '- name ... ;' statements."""
    body = re.sub(r"#[^\n]*", "", section_text)
    result = []
    for chunk in body.split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"unparsed DEF statement: {' '.join(words[:8])}")
        result.append(words[1:])
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise CheckError("DEF has no UNITS line")
    dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in match.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        raise CheckError("DEF has no ROW lines")
    # A horizontal row's height is its site's: the pitch between rows
    heights = sorted({int(row[1]) for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if row_height <= 0:
        raise CheckError("DEF rows give no row height")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        width = int(count_x) * max(int(step_x), 1)
        height = int(count_y) * row_height
        boxes.append((x / dbu, y / dbu, (x + width) / dbu, (y + height) / dbu))
    design["rows"] = boxes

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
        if not found:
            raise CheckError(f"DEF has no {name} section")
        return found.group(1)

    components = []
    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"unparsed placement of {name}")
                placed = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        components.append((name.replace("\\", ""), master, placed))
    design["components"] = components

    pins = []
    for words in statements(section("PINS")):
        name = words[0]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = []
        layer = rect = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = [int(words[index + k]) / dbu for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and layer:
                x, y = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu
                ports.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                layer = rect = None
        pins.append((name, use, ports))
    design["pins"] = pins

    blockages = []
    found = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if found:
        kind = None
        for token in re.findall(r"-\s+(LAYER\s+\S+|PLACEMENT)|RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                found.group(1)):
            if token[0]:
                kind = token[0].split()[-1]
            else:
                blockages.append((kind, tuple(int(value) / dbu for value in token[1:])))
    design["blockages"] = blockages

    nets_text = section("NETS")
    wires = re.findall(r"\+\s+(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", nets_text)
    design["wire_layers"] = set(wires)

    # Connections of each net: (instance, pin), or ("PIN", port) for a port
    nets = {}
    for words in statements(nets_text):
        name = words[0].replace("\\", "")
        pins = []
        index = 1
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"unparsed connection in net {name}")
            pins.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index += 4
        nets[name] = pins
    design["nets"] = nets
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=1e-3):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def check_chains(design, directions, check):
    masters = {name: master for name, master, _ in design["components"]}
    nets = design["nets"]
    net_of = {}
    port_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net

    def direction(inst, pin):
        master = masters.get(inst)
        if master not in directions or pin not in directions[master]:
            raise CheckError(f"no LEF direction for pin {pin} of {inst} ({master})")
        return directions[master][pin]

    def following(inst):
        """Nets that a repeater drives."""
        found = []
        for pin, way in directions[masters[inst]].items():
            if way == "OUTPUT" and (inst, pin) in net_of:
                found.append(net_of[(inst, pin)])
        return found

    def reach(net, wanted):
        """Pins named wanted on scan flops, and ports, behind a net and its repeaters."""
        flops, ports, tree = [], [], []
        queue, seen = [net], {net}
        while queue:
            current = queue.pop()
            tree.append(current)
            for inst, pin in nets[current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == wanted and SCAN_FLOP.match(masters.get(inst, "")):
                    flops.append(inst)
                elif REPEATER.match(masters.get(inst, "")) and direction(inst, pin) == "INPUT":
                    for net_behind in following(inst):
                        if net_behind not in seen:
                            seen.add(net_behind)
                            queue.append(net_behind)
        return flops, ports, tree

    clock_of_net = {}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        path = []
        for _ in range(100):
            if net is None:
                raise CheckError(f"clock of {inst} is not connected")
            if net in clock_of_net:
                break
            path.append(net)
            ports = [pin for cell, pin in nets[net] if cell == "PIN"]
            if ports:
                clock_of_net[net] = ports[0]
                break
            drivers = [(cell, pin) for cell, pin in nets[net] if direction(cell, pin) == "OUTPUT"]
            if len(drivers) != 1:
                raise CheckError(f"clock net {net} has {len(drivers)} drivers")
            cell, pin = drivers[0]
            if REPEATER.match(masters[cell]):
                net = net_of.get((cell, "A"))
            elif pin == "GCLK":
                net = net_of.get((cell, "CLK"))
            else:
                raise CheckError(f"clock of {inst} passes {cell} ({masters[cell]})")
        else:
            raise CheckError(f"clock of {inst} was not traced to a port")
        for net_on_path in path:
            clock_of_net[net_on_path] = clock_of_net[net]
        return clock_of_net[net]

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}

    # Trace each chain from scan_in to scan_out
    chains = []
    broken = []
    on_chain = {}
    for index in range(len(CHAIN_CLOCKS)):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in port_net or end not in port_net:
            raise CheckError(f"the DEF lacks the ports of chain {index}")
        flops = []
        net = port_net[start]
        while True:
            found, ports, _ = reach(net, "SCD")
            scan_outputs = [port for port in ports if port.startswith("scan_out[")]
            if len(found) == 1 and not scan_outputs:
                flop = found[0]
                if flop in on_chain:
                    broken.append(f"chain {index} meets {flop} of chain {on_chain[flop]} again")
                    break
                on_chain[flop] = index
                flops.append(flop)
                net = net_of.get((flop, "Q"))
                if net is None:
                    broken.append(f"chain {index} ends at {flop}, whose Q is open")
                    break
            elif not found and scan_outputs == [end]:
                break
            else:
                last = flops[-1] if flops else start
                broken.append(f"chain {index} splits or stops behind {last}: "
                              f"{len(found)} scan inputs, outputs {scan_outputs}")
                break
        chains.append(flops)
    missing = len(scan_flops - set(on_chain))
    check("scan chains", not broken and not missing,
          f"{len(chains)} chains from scan_in to scan_out hold all {len(scan_flops)} scan flops" if not broken and not missing
          else "; ".join(broken[:3]) or f"{missing} scan flops on no chain")

    # One clock for each chain
    crossing = []
    for index, flops in enumerate(chains):
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_of(flop), []).append(flop)
        if set(clocks) - {CHAIN_CLOCKS[index]}:
            crossing.append(f"chain {index}: " + ", ".join(f"{len(names)} on {clock}" for clock, names in clocks.items()))
    check("chain clocks", not crossing,
          "chains 0 to 14 on clk, chain 15 on pclk" if not crossing else "; ".join(crossing[:3]))

    # Lengths: the chains of one clock differ by one flop at most
    lengths = {}
    for index, flops in enumerate(chains):
        lengths.setdefault(CHAIN_CLOCKS[index], []).append(len(flops))
    uneven = [clock for clock, counts in lengths.items() if max(counts) - min(counts) > 1 or min(counts) == 0]
    check("chain lengths", not uneven,
          ", ".join(f"{clock} {min(counts)} to {max(counts)}" for clock, counts in lengths.items()))

    # No chain ends on a synchronizer's first stage
    ends = [f"chain {index} ends on {flops[-1]}" for index, flops in enumerate(chains)
            if flops and FIRST_STAGE.search(flops[-1])]
    check("chain ends", not ends, "no synchronizer first stage drives a scan output" if not ends else "; ".join(ends))

    # scan_en reaches every flop through a tree of repeaters
    if "scan_en" not in port_net:
        raise CheckError("the DEF lacks the port scan_en")
    enabled, _, tree = reach(port_net["scan_en"], "SCE")
    wide = [net for net in tree if len(nets[net]) - 1 > FANOUT_LIMIT]
    unreached = len(scan_flops - set(enabled))
    check("scan enable", not wide and not unreached,
          f"{len(tree)} nets, none with over {FANOUT_LIMIT} loads, reach every scan flop" if not wide and not unreached
          else f"{len(wide)} nets over {FANOUT_LIMIT} loads, {unreached} flops not reached")


def run(args):
    settings = read_settings(args.config)
    sizes, directions = read_lef(args.lef)
    design = read_def(args.defin)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")

    die = design["die"]
    rows = design["rows"]
    # The rows are cut around the macros and the keep-out, but together they still span the core
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))

    keepout_size = float(settings["KPD_KEEPOUT"])
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    check("keep-out size", keepout_size == KEEPOUT_UM,
          f"settings {keepout_size:g} um, target {KEEPOUT_UM:g} um")

    covered = {kind for kind, box in design["blockages"] if inside(keepout, box)}
    wanted = {"PLACEMENT"} | set(SIGNAL_LAYERS) | {"TopMetal1", "TopMetal2"}
    missing = sorted(wanted - covered)
    check("keep-out", not missing,
          "placement and every layer blocked" if not missing else f"not blocked: {', '.join(missing)}")

    # Starting utilization: synthesized cells and macros over the core less the keep-out
    masters = read_netlist_masters(args.netlist)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise CheckError(f"netlist masters without a LEF size: {', '.join(unknown[:5])}")
    synthesized = sum(sizes[master][0] * sizes[master][1] for master in masters)
    free_core = area(core) - area(intersection(core, keepout))
    utilization = synthesized / free_core
    target = float(settings["KPD_UTILIZATION"])
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and target == UTILIZATION,
          f"{100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f}, "
          f"settings {100 * target:g}%)")

    # Macros
    macros = []
    for name, master, placed in design["components"]:
        if master not in sizes or not master.startswith("RM_IHPSG13_"):
            continue
        if placed is None:
            check("macro placed", False, f"{name} is not placed")
            continue
        x, y, orient = placed
        width, height = sizes[master]
        macros.append((name, master, orient, (x, y, x + width, y + height)))
    if not macros:
        raise CheckError("no macros in the DEF")
    outside = [name for name, _, _, box in macros if not inside(box, core)]
    check("macros in core", not outside, f"{len(macros)} macros" if not outside else f"outside: {', '.join(outside)}")
    turned = [f"{name} {orient}" for name, _, orient, _ in macros if orient not in MACRO_ORIENTATIONS]
    check("orientation", not turned, "R0 or MX only" if not turned else f"turned: {', '.join(turned)}")
    in_keepout = [name for name, _, _, box in macros if overlap(box, keepout)]
    check("macro keep-out", not in_keepout, "clear" if not in_keepout else f"in keep-out: {', '.join(in_keepout)}")

    pin_halo = float(settings["KPD_PIN_HALO"])
    side_halo = float(settings["KPD_SIDE_HALO"])
    crowded = []
    for name, _, orient, box in macros:
        below = pin_halo if orient == "N" else 0.0
        above = pin_halo if orient == "FS" else 0.0
        halo = (box[0] - side_halo, box[1] - below, box[2] + side_halo, box[3] + above)
        for other, _, _, other_box in macros:
            if other != name and overlap(halo, other_box):
                crowded.append(f"{other} in the halo of {name}")
    check("macro halos", not crowded,
          f"pin edge {pin_halo:g} um, sides {side_halo:g} um" if not crowded else "; ".join(crowded[:4]))

    # Pin sides
    tiles = {}
    for name, master, orient, box in macros:
        match = TILE_BUFFER.match(name)
        if match:
            tiles[match.group(1)] = box
    if set(tiles) != {"0", "1"}:
        raise CheckError("the two tile buffers are not both in the DEF")
    rows = [(orient, box) for name, _, orient, box in macros if not TILE_BUFFER.match(name)]
    north = [box for orient, box in rows if orient == "N"]
    south = [box for orient, box in rows if orient == "FS"]
    if not north or not south:
        raise CheckError("the north and south macro rows were not found")
    band = (max(box[3] for box in south), min(box[1] for box in north))
    bottom_row = [box for box in south if box[1] <= min(other[1] for other in south) + 1e-3]
    east_gap = max(box[2] for box in bottom_row)

    misplaced = []
    layers = set()
    for name, use, ports in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if not ports:
            misplaced.append(f"{name} unplaced")
            continue
        for layer, rect in ports:
            layers.add(layer)
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if name.startswith("pix_"):
                good = rect[0] <= die[0] + 1e-3 and tiles["1"][3] < y < tiles["0"][1]
            elif name.startswith("kp_"):
                good = rect[2] >= die[2] - 1e-3 and band[0] < y < band[1]
            else:
                good = rect[1] <= die[1] + 1e-3 and x > east_gap
            if not good:
                misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
    check("pin sides", not misplaced,
          "pixel west, keypoints east, the rest south in the east gap" if not misplaced
          else f"{len(misplaced)} wrong: {', '.join(misplaced[:4])}")

    # Routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    wrong = sorted((layers | design["wire_layers"] | {low, high}) - set(SIGNAL_LAYERS))
    check("signal layers", not wrong,
          f"pins and wires on {', '.join(sorted(layers | design['wire_layers']))}, routing {low} to {high}"
          if not wrong else f"beyond Metal5: {', '.join(wrong)}")

    # Scan flops
    plain = [name for name, master, _ in design["components"] if PLAIN_FLOP.match(master)]
    scan = sum(1 for _, master, _ in design["components"] if SCAN_FLOP.match(master))
    check("scan flops", not plain and scan > 0,
          f"{scan} muxed-D scan flops" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")

    check_chains(design, directions, check)

    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    try:
        passed = run(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  input          {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
