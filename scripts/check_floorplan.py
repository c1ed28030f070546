#!/usr/bin/env python3
"""Holds a placed kpd layout and the flow settings to the floorplan targets."""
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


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

    wires = re.findall(r"\+\s+(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", section("NETS"))
    design["wire_layers"] = set(wires)
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=1e-3):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def run(args):
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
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
