#!/usr/bin/env python3
"""Spare clusters, their ties and the decap of a kpd layout against eco/spares.toml."""
import argparse
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_layout import InputError, read_components, read_lef_macros, read_netlist  # noqa: E402

SPARE = re.compile(r"^spare_c(\d{3})_")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp_")
SCAN_INPUTS = ("SCD", "SCE")
SCAN_OUTPUTS = ("Q", "Q_N")
EXAMPLES = 3


def examples(items):
    items = list(items)
    text = ", ".join(str(item) for item in items[:EXAMPLES])
    return text + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def load_settings(config_path, update_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    with open(update_path, "rb") as handle:
        update = tomllib.load(handle)
    settings = {
        "reach": float(config["reach_um"]),
        "tie_cell": config["tie_cell"],
        "tie_fanout": int(config["tie_fanout"]),
        "clock_pin": config["clock_pin"],
        "clock_leaf": re.compile(config["clock_leaf"]),
        "mix": {cell: int(count) for cell, count in config["mix"].items()},
        "decap": list(config["decap"]["cells"]),
        "capacitance": config["decap"].get("capacitance_ff"),
        "fill": list(config["fill"]["cells"]),
        "banned": set(update["banned"]),
    }
    if not settings["mix"] or settings["tie_fanout"] < 1 or settings["reach"] <= 0:
        raise InputError(f"{config_path}: empty [mix], or tie_fanout or reach_um not positive")
    capacitance = settings["capacitance"]
    if capacitance is not None:
        missing = [cell for cell in settings["decap"] if not isinstance(capacitance.get(cell), (int, float))]
        if missing:
            raise InputError(f"{config_path}: [decap] capacitance_ff has no value for {', '.join(missing)}")
    return settings


class Report:
    def __init__(self):
        self.items = []

    def item(self, name, passed, text):
        self.items.append((name, passed, text))

    def finish(self):
        for name, passed, text in self.items:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        failed = sum(not passed for _, passed, _ in self.items)
        print("PASS spares" if not failed else f"FAIL spares: {failed} items")
        return 1 if failed else 0


# Nearest centre by bucket grid

class CentreGrid:
    """Buckets of one reach on a side, each with the short list of centres that can matter to its cells."""

    def __init__(self, centres, reach):
        self.centres = centres
        self.size = reach
        self.reach = reach
        self.lists = {}

    def candidates(self, column, row):
        key = (column, row)
        if key not in self.lists:
            left, bottom = column * self.size, row * self.size
            right, top = left + self.size, bottom + self.size
            nearest, farthest = [], []
            for x, y in self.centres:
                dx = max(left - x, 0.0, x - right)
                dy = max(bottom - y, 0.0, y - top)
                nearest.append(math.hypot(dx, dy))
                farthest.append(math.hypot(max(abs(x - left), abs(x - right)), max(abs(y - bottom), abs(y - top))))
            bound = max(min(farthest), self.reach)
            self.lists[key] = [index for index, distance in enumerate(nearest) if distance <= bound]
        return self.lists[key]

    def measure(self, x, y):
        """Nearest centre, its distance and the centres within reach of (x, y)."""
        best, best_distance, within = None, math.inf, []
        for index in self.candidates(int(math.floor(x / self.size)), int(math.floor(y / self.size))):
            cx, cy = self.centres[index]
            distance = math.hypot(x - cx, y - cy)
            if distance < best_distance:
                best, best_distance = index, distance
            if distance <= self.reach:
                within.append(index)
        return best, best_distance, within


# Layout items

def check_clusters(report, settings, components, macros, spares, misnamed):
    mix, tie_cell, fanout = settings["mix"], settings["tie_cell"], settings["tie_fanout"]
    unknown = [cell for cell in [*mix, tie_cell] if cell not in macros]
    if unknown:
        raise InputError(f"cells of spares.toml without a LEF view: {', '.join(unknown)}")
    spare_inputs = sum(count * len(macros[cell].signals("INPUT")) for cell, count in mix.items())
    ties_needed = math.ceil(spare_inputs / fanout)

    by_cluster = defaultdict(Counter)
    for component in spares:
        by_cluster[SPARE.match(component.name).group(1)][component.master] += 1
    totals = Counter(component.master for component in spares)

    print(f"{'cell':22s} {'per cluster':>11s} {'placed':>8s} {'area um2':>11s}")
    for cell in [*mix, tie_cell]:
        wanted = str(mix[cell]) if cell in mix else f"{ties_needed}+"
        print(f"{cell:22s} {wanted:>11s} {totals[cell]:8d} {totals[cell] * macros[cell].area:11.1f}")
    for cell in sorted(set(totals) - set(mix) - {tie_cell}):
        print(f"{cell:22s} {'0':>11s} {totals[cell]:8d} {totals[cell] * macros[cell].area:11.1f}")

    cell_area = spare_area = 0.0
    for component in components:
        macro = macros[component.master]
        if counts_as_cell(macro, component.master, settings):
            cell_area += macro.area
            if SPARE.match(component.name):
                spare_area += macro.area
    share = 100 * spare_area / cell_area if cell_area else 0.0
    print(f"{'total':22s} {sum(mix.values()) + ties_needed:10d}+ {len(spares):8d} {spare_area:11.1f}")
    print(f"clusters {len(by_cluster)}, {spare_inputs} spare inputs and at least {ties_needed} ties "
          f"per cluster; spares {share:.2f}% of the cell area ({spare_area:,.0f} of {cell_area:,.0f} um2)")

    faults = []
    for cluster, cells in sorted(by_cluster.items()):
        wrong = [f"{cell} {cells[cell]}/{mix.get(cell, 0)}" for cell in sorted(set(cells) | set(mix))
                 if cell != tie_cell and cells[cell] != mix.get(cell, 0)]
        if cells[tie_cell] < ties_needed:
            wrong.append(f"{cells[tie_cell]} ties of {ties_needed}")
        if wrong:
            faults.append(f"c{cluster} ({'; '.join(wrong)})")
    if not spares:
        report.item("mix", False, "no spare cluster in the layout")
    elif faults or misnamed:
        text = f"{len(faults)} of {len(by_cluster)} clusters differ from [mix] or lack ties"
        if faults:
            text += f": {examples(faults)}"
        if misnamed:
            text += f"; {len(misnamed)} spare_* instances outside the spare_c<NNN>_ names: {examples(misnamed)}"
        report.item("mix", False, text)
    else:
        report.item("mix", True, f"{len(by_cluster)} clusters, each with the {sum(mix.values())} cells of [mix] "
                                 f"and at least {ties_needed} ties")


def counts_as_cell(macro, master, settings):
    if not macro.kind.startswith("CORE"):
        return False
    if master in settings["fill"] or master in settings["decap"]:
        return False
    return not (macro.kind.startswith("CORE SPACER") or macro.kind.startswith("CORE WELLTAP"))


def check_reach(report, settings, components, macros, spares, clusters_out):
    reach = settings["reach"]
    # A cluster's centre is that of its gates and ties. Its flop stands
    # beside a clock leaf and is measured on its own.
    members = defaultdict(list)
    flops = []
    unplaced = [component.name for component in spares if component.status is None]
    for component in spares:
        if component.status is None:
            continue
        point = component.centre(macros[component.master])
        if SCAN_FLOP.match(component.master):
            flops.append((SPARE.match(component.name).group(1), component.name, point))
        else:
            members[SPARE.match(component.name).group(1)].append(point)
    names = sorted(members)
    centres = [(statistics.fmean(x for x, _ in members[name]), statistics.fmean(y for _, y in members[name]))
               for name in names]
    radii = [max(math.hypot(x - cx, y - cy) for x, y in members[name]) for name, (cx, cy) in zip(names, centres)]

    logic = []
    for component in components:
        if SPARE.match(component.name) or component.name.startswith("spare_"):
            continue
        if not counts_as_cell(macros[component.master], component.master, settings):
            continue
        if component.status is None:
            unplaced.append(component.name)
        else:
            logic.append(component)

    grid = CentreGrid(centres, reach)
    covered, nearest = [0] * len(centres), [0] * len(centres)
    worst = (-1.0, None, None)
    far = 0
    if centres:
        for component in logic:
            x, y = component.centre(macros[component.master])
            best, distance, within = grid.measure(x, y)
            nearest[best] += 1
            for index in within:
                covered[index] += 1
            if distance > worst[0]:
                worst = (distance, component, best)
            far += distance > reach

    if clusters_out:
        with open(clusters_out, "w") as out:
            out.write("cluster\tcells\tx_um\ty_um\tradius_um\tcovered\tnearest\n")
            for index, name in enumerate(names):
                out.write(f"{name}\t{len(members[name])}\t{centres[index][0]:.2f}\t{centres[index][1]:.2f}\t"
                          f"{radii[index]:.2f}\t{covered[index]}\t{nearest[index]}\n")

    if flops and centres:
        index_of = {name: index for index, name in enumerate(names)}
        offsets = [(math.hypot(x - centres[index_of[cluster]][0], y - centres[index_of[cluster]][1]), name)
                   for cluster, name, (x, y) in flops if cluster in index_of]
        farthest_flop = 0.0
        flop_grid = CentreGrid([point for _, _, point in flops], reach)
        for component in logic:
            x, y = component.centre(macros[component.master])
            farthest_flop = max(farthest_flop, flop_grid.measure(x, y)[1])
        print(f"spare flops: {len(flops)}, farthest from its cluster's centre {max(offsets)[0]:.1f} um "
              f"({max(offsets)[1]}), median {statistics.median(offset for offset, _ in offsets):.1f} um; "
              f"farthest logic cell from a spare flop {farthest_flop:.1f} um")
    if radii:
        widest = max(range(len(radii)), key=radii.__getitem__)
        print(f"cluster radius: largest {radii[widest]:.1f} um (c{names[widest]}), "
              f"median {statistics.median(radii):.1f} um")
    if not centres:
        report.item("reach", False, f"no placed spare cluster for {len(logic)} logic cells")
    elif unplaced:
        report.item("reach", False, f"{len(unplaced)} unplaced cells have no place to measure: {examples(unplaced)}")
    else:
        distance, component, best = worst
        x, y = component.centre(macros[component.master])
        text = (f"farthest logic cell {component.name} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um "
                f"from the centre of c{names[best]} (limit {reach:g} um; {len(logic)} logic cells)")
        if far:
            text += f"; {far} cells beyond the limit"
        report.item("reach", distance <= reach, text)


def check_decap(report, settings, components, macros):
    decap, fill = Counter(), Counter()
    stray = Counter()
    for component in components:
        if component.master in settings["decap"]:
            decap[component.master] += 1
        elif component.master in settings["fill"]:
            fill[component.master] += 1
        elif macros[component.master].kind.startswith("CORE SPACER"):
            stray[component.master] += 1
    area = sum(count * macros[cell].area for cell, count in decap.items())
    by_cell = ", ".join(f"{cell} {decap[cell]:,}" for cell in settings["decap"])
    capacitance = settings["capacitance"]
    if capacitance is None:
        charge = "spares.toml gives no capacitance_ff, so area only"
    else:
        charge = f"{sum(count * capacitance[cell] for cell, count in decap.items()) / 1000:,.1f} pF"
    print(f"decap: {sum(decap.values()):,} cells ({by_cell}), {area:,.1f} um2; {charge}")
    print("fill: " + ", ".join(f"{cell} {fill[cell]:,}" for cell in settings["fill"]))

    if stray:
        report.item("decap", False, "spacer cells outside [decap] and [fill]: "
                                    + examples(f"{cell} {count}" for cell, count in stray.most_common()))
    elif not decap:
        report.item("decap", False, "no decap cell in the layout")
    else:
        report.item("decap", True, f"{sum(decap.values()):,} decap cells, {area:,.0f} um2")


# Netlist items

def check_netlist(report, settings, macros, def_spares, netlist):
    ports, assigned, instances = netlist
    tie_cell, fanout = settings["tie_cell"], settings["tie_fanout"]
    spares = {name: master for name, (master, _) in instances.items() if name.startswith("spare_")}
    clustered = {name: SPARE.match(name).group(1) for name in spares if SPARE.match(name)}
    unknown = sorted({master for master in spares.values() if master not in macros})
    if unknown:
        raise InputError(f"spare masters of the netlist without a LEF view: {', '.join(unknown)}")

    def_names = {component.name: component.master for component in def_spares}
    only_def = sorted(set(def_names) - set(spares))
    only_netlist = sorted(set(spares) - set(def_names))
    other_master = sorted(name for name in set(def_names) & set(spares) if def_names[name] != spares[name])
    banned = sorted(f"{name} ({master})" for name, master in {**def_names, **spares}.items()
                    if master in settings["banned"])

    # Connections of every net that a spare touches
    spare_nets = {net for name in clustered for net in instances[name][1].values() if net}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net in spare_nets:
                loads[net].append((name, master, pin))

    def direction(master, pin):
        if master not in macros or pin not in macros[master].pins:
            raise InputError(f"pin {master}/{pin} of the netlist is in no LEF")
        return macros[master].pins[pin][0]

    tie_nets = defaultdict(set)
    tie_faults = []
    for name, cluster in clustered.items():
        if spares[name] != tie_cell:
            continue
        for pin in macros[tie_cell].signals("OUTPUT"):
            net = instances[name][1].get(pin)
            if not net:
                continue
            tie_nets[cluster].add(net)
            others = [(other, master, load) for other, master, load in loads[net] if (other, load) != (name, pin)]
            strangers = [f"{other}/{load}" for other, master, load in others
                         if clustered.get(other) != cluster or master == tie_cell or direction(master, load) != "INPUT"]
            if net in ports or net in assigned:
                strangers.append(f"port or assign {net}")
            if strangers:
                tie_faults.append(f"{name} drives {examples(strangers)}")
            if len(others) > fanout:
                tie_faults.append(f"{name} drives {len(others)} inputs (fanout {fanout})")

    drivers, chains, floating = [], [], []
    for name, cluster in sorted(clustered.items()):
        master = spares[name]
        if master == tie_cell:
            continue
        pins = instances[name][1]
        macro = macros[master]
        for pin in macro.signals("INPUT"):
            net = pins.get(pin)
            if SCAN_FLOP.match(master) and pin == settings["clock_pin"]:
                connected = loads.get(net, [])
                leaf = [other for other, other_master, load in connected
                        if direction(other_master, load) == "OUTPUT" and settings["clock_leaf"].match(other)]
                if not net or not leaf or len(connected) - 1 > fanout:
                    floating.append(f"{name}/{pin} on {net or 'nothing'}, not a clock leaf with room")
            elif net not in tie_nets[cluster]:
                floating.append(f"{name}/{pin} on {net or 'nothing'}")
        for pin in macro.signals("OUTPUT") + macro.signals("INOUT"):
            if pins.get(pin):
                drivers.append(f"{name}/{pin} -> {pins[pin]}")
        if SCAN_FLOP.match(master):
            hooked = [f"{pin} {pins[pin]}" for pin in SCAN_INPUTS
                      if pins.get(pin) and pins[pin] not in tie_nets[cluster]]
            hooked += [f"{pin} {pins[pin]}" for pin in SCAN_OUTPUTS if pins.get(pin)]
            if hooked:
                chains.append(f"{name} ({', '.join(hooked)})")
        unknown_pins = sorted(set(pin for pin, net in pins.items() if net) - set(macro.pins))
        if unknown_pins:
            raise InputError(f"{name}: pins {', '.join(unknown_pins)} are not in the LEF of {master}")

    flops = sum(1 for name in clustered if SCAN_FLOP.match(spares[name]))
    cells = sum(1 for name in clustered if spares[name] != tie_cell)
    ties = len(clustered) - cells
    if not clustered:
        for name in ("ties", "outputs", "scan"):
            report.item(name, False, "no spare cell in the netlist")
    else:
        if tie_faults or floating:
            counts = [f"{len(floating)} spare inputs off their cluster's tie nets"] if floating else []
            counts += [f"{len(tie_faults)} ties with other loads or over the fanout"] if tie_faults else []
            report.item("ties", False, f"{', '.join(counts)}: {examples(floating + tie_faults)}")
        else:
            report.item("ties", True, f"every input of {cells} spare cells on one of {ties} ties of its own "
                                      f"cluster, at most {fanout} each, and every spare flop's "
                                      f"{settings['clock_pin']} on a clock leaf of at most {fanout} sinks")
        if drivers:
            report.item("outputs", False, f"{len(drivers)} spare outputs connected: {examples(drivers)}")
        else:
            report.item("outputs", True, f"every output of {cells} spare cells open")
        if chains:
            report.item("scan", False, f"{len(chains)} of {flops} spare scan flops on a chain: {examples(chains)}")
        else:
            report.item("scan", True, f"none of {flops} spare scan flops on a chain")
    everyone = set(def_names) | set(spares)
    if not everyone:
        report.item("banned", False, "no spare cell to check")
    else:
        report.item("banned", not banned, f"{len(banned)} banned cells among {len(everyone)} spares"
                                          + (f": {examples(banned)}" if banned else ""))
    mismatch = [f"only in the DEF: {examples(only_def)}"] if only_def else []
    mismatch += [f"only in the netlist: {examples(only_netlist)}"] if only_netlist else []
    mismatch += [f"other cell in the netlist: {examples(other_master)}"] if other_master else []
    if not def_names and not spares:
        report.item("match", False, "no spare instance in the DEF or the netlist")
    else:
        report.item("match", not mismatch, "; ".join(mismatch) if mismatch else
                    f"the same {len(spares)} spares in the DEF and the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="eco/spares.toml")
    parser.add_argument("--update", required=True, help="eco/kit_update.toml, with the banned cells")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with spares and decap")
    parser.add_argument("--netlist", required=True, help="flat Verilog of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--clusters", help="write one line per cluster (centre, radius, cells covered) here")
    args = parser.parse_args()

    report = Report()
    try:
        settings = load_settings(args.config, args.update)
        macros = read_lef_macros(args.lef)
        design, components = read_components(args.def_path)
        unknown = sorted({component.master for component in components if component.master not in macros})
        if unknown:
            raise InputError(f"masters of the DEF without a LEF view: {', '.join(unknown[:5])}")
        netlist = read_netlist(args.netlist)

        spares = [component for component in components if SPARE.match(component.name)]
        misnamed = [component.name for component in components
                    if component.name.startswith("spare_") and not SPARE.match(component.name)]
        print(f"Spare cells of {design} in {args.def_path}")
        check_clusters(report, settings, components, macros, spares, misnamed)
        check_reach(report, settings, components, macros, spares, args.clusters)
        check_decap(report, settings, components, macros)
        check_netlist(report, settings, macros, [component for component in components
                                                 if component.name.startswith("spare_")], netlist)
    except (InputError, OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        message = f"missing setting {error}" if isinstance(error, KeyError) else str(error)
        print(f"FAIL spares: input not read ({message})")
        return 2
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
