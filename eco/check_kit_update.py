#!/usr/bin/env python3
"""Checks that a platform copy differs from the kit by exactly the late kit update."""

import argparse
import filecmp
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 1e-8
UPDATED = ("lef/sg13g2_tech.lef", "setRC.tcl", "IHP_rcx_patterns.rules", "config.mk")


class Failure(Exception):
    pass


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


class Ratios:
    """Every scaled value, by file and layer, against the factor it must have."""

    def __init__(self):
        self.seen = defaultdict(list)
        self.zeros = defaultdict(int)
        self.wrong = []

    def value(self, where, key, old, new, factor):
        if not (is_number(old) and is_number(new)):
            raise Failure(f"{where}: expected numbers, found {old!r} and {new!r}")
        old, new = float(old), float(new)
        if old == 0:
            self.zeros[key] += 1
            ok = new == 0
        else:
            self.seen[key].append(new / old)
            ok = abs(new / old - factor) <= TOLERANCE * factor
        if not ok:
            self.wrong.append(f"{where}: {old:g} became {new:g}, not x {factor:g}")

    def same(self, where, old, new):
        if old != new:
            self.wrong.append(f"{where}: changed from {old.strip()!r} to {new.strip()!r}")


def paired_lines(kit_text, copy_text, name):
    kit_lines, copy_lines = kit_text.splitlines(), copy_text.splitlines()
    if len(kit_lines) != len(copy_lines):
        raise Failure(f"{name}: {len(copy_lines)} lines, the kit's has {len(kit_lines)}")
    return enumerate(zip(kit_lines, copy_lines), 1)


def check_lef(kit_text, copy_text, factors, ratios):
    layer = None
    for row, (old, new) in paired_lines(kit_text, copy_text, "tech LEF"):
        where = f"tech LEF:{row}"
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", old):
            layer = match[1]
        words_old, words_new = old.split(), new.split()
        keyword = next((word for word in ("CPERSQDIST", "EDGECAPACITANCE") if word in words_old), None)
        if keyword and layer in factors:
            index = words_old.index(keyword) + 1
            if words_old[:index] != words_new[:index] or words_old[index + 1:] != words_new[index + 1:]:
                ratios.same(where, old, new)
            ratios.value(where, ("tech LEF", layer, keyword), words_old[index], words_new[index], factors[layer])
        else:
            ratios.same(where, old, new)


def check_rc(kit_text, copy_text, factors, estimate, ratios):
    wire_factor = factors[estimate[0]]
    for row, (old, new) in paired_lines(kit_text, copy_text, "setRC.tcl"):
        where = f"setRC.tcl:{row}"
        words_old, words_new = old.split(), new.split()
        if words_old[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words_old:
            index = words_old.index("-capacitance") + 1
            if words_old[:index] != words_new[:index] or words_old[index + 1:] != words_new[index + 1:]:
                ratios.same(where, old, new)
            if words_old[0] == "set_layer_rc":
                layer = words_old[words_old.index("-layer") + 1]
                if layer not in factors:
                    raise Failure(f"{where}: {layer} has no factor")
                ratios.value(where, ("setRC.tcl", layer, "set_layer_rc"), words_old[index], words_new[index], factors[layer])
            else:
                ratios.value(where, ("setRC.tcl", words_old[1], "set_wire_rc"), words_old[index], words_new[index], wire_factor)
        else:
            ratios.same(where, old, new)


def check_rules(kit_text, copy_text, factors, layers, ratios):
    layer, kind, inside = None, None, False
    for row, (old, new) in paired_lines(kit_text, copy_text, "rules"):
        where = f"rules:{row}"
        words_old, words_new = old.split(), new.split()
        if match := re.fullmatch(r"Metal (\d+) (\w+).*", old.strip()):
            layer, kind = layers[int(match[1]) - 1], match[2]
        elif old.startswith("DIST count"):
            inside = True
        elif old.strip() == "END DIST":
            inside = False
        if inside and len(words_old) == 4 and all(is_number(word) for word in words_old):
            if len(words_new) != 4:
                raise Failure(f"{where}: unparsed row {new!r}")
            if kind == "RESOVER":
                ratios.same(where, old, new)
                continue
            ratios.same(where, f"{words_old[0]} {words_old[3]}", f"{words_new[0]} {words_new[3]}")
            for column, what in ((1, "coupling"), (2, "fringe")):
                ratios.value(where, ("rules", layer, what), words_old[column], words_new[column], factors[layer])
        else:
            ratios.same(where, old, new)


def check_config(kit_text, copy_text, banned, larger):
    """The kit's lines, with each banned cell that a setting names swapped for
    its larger drive, then one line that adds the banned cells to DONT_USE_CELLS."""
    kit_lines, copy_lines = kit_text.rstrip("\n").splitlines(), copy_text.splitlines()
    swapped, dont_use = 0, False
    for row, (old, new) in enumerate(zip(kit_lines, copy_lines), 1):
        expected = old
        dont_use = old.startswith("export DONT_USE_CELLS") or dont_use
        if not dont_use and not old.lstrip().startswith("#"):
            for cell in banned:
                if re.search(rf"\b{cell}\b", old):
                    if cell not in larger:
                        raise Failure(f"config.mk:{row}: names the banned {cell}")
                    expected = re.sub(rf"\b{cell}\b", larger[cell], expected)
        if new != expected:
            raise Failure(f"config.mk:{row}: {new!r}, expected {expected!r}")
        swapped += expected != old
        dont_use = dont_use and old.rstrip().endswith("\\")
    added = [line for line in copy_lines[len(kit_lines):] if line.strip() and not line.startswith("#")]
    cells = []
    for line in added:
        match = re.fullmatch(r"export DONT_USE_CELLS \+= (.+)", line)
        if not match:
            raise Failure(f"config.mk: unexpected line {line!r}")
        cells += match[1].split()
    if sorted(cells) != sorted(banned):
        raise Failure(f"config.mk: adds {' '.join(cells) or 'nothing'} to DONT_USE_CELLS, not the banned cells")
    return swapped


def routing_layers(text):
    layers, name = [], None
    for line in text.splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
            name = match[1]
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(name)
    return layers


def tree(root):
    found = {}
    for folder, folders, files in os.walk(root):
        for name in folders + files:
            path = Path(folder) / name
            found[str(path.relative_to(root))] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--copy", required=True, type=Path)
    parser.add_argument("--update", required=True, type=Path)
    args = parser.parse_args()
    for path in (args.kit, args.copy, args.update):
        if not path.exists():
            raise Failure(f"missing {path}")
    with open(args.update, "rb") as file:
        update = tomllib.load(file)
    factors, banned, estimate = update["capacitance"], update["banned"], update["estimate_layers"]
    larger = update.get("larger", {})

    # Files other than the updated ones are the kit's
    kit, copy = tree(args.kit), tree(args.copy)
    problems = [f"missing {name}" for name in kit.keys() - copy.keys()]
    problems += [f"extra {name}" for name in copy.keys() - kit.keys()]
    for name in sorted(kit.keys() & copy.keys()):
        a, b = kit[name], copy[name]
        if name in UPDATED or a.is_dir() and not a.is_symlink():
            continue
        if a.is_symlink() or b.is_symlink():
            if not (a.is_symlink() and b.is_symlink() and os.readlink(a) == os.readlink(b)):
                problems.append(f"{name}: link differs")
        elif not filecmp.cmp(a, b, shallow=False):
            problems.append(f"{name}: differs from the kit")
    if problems:
        raise Failure("; ".join(problems[:10]))

    ratios = Ratios()
    text = {name: ((args.kit / name).read_text(), (args.copy / name).read_text()) for name in UPDATED}
    layers = routing_layers(text["lef/sg13g2_tech.lef"][0])
    if set(factors) != set(layers):
        raise Failure(f"the update's layers {sorted(factors)} are not the LEF's routing layers {layers}")
    check_lef(*text["lef/sg13g2_tech.lef"], factors, ratios)
    check_rc(*text["setRC.tcl"], factors, estimate, ratios)
    check_rules(*text["IHP_rcx_patterns.rules"], factors, layers, ratios)
    swapped = check_config(*text["config.mk"], banned, larger)

    # Each layer must be scaled where the kit gives it a value
    expected = [("tech LEF", layer, keyword) for layer in layers for keyword in ("CPERSQDIST", "EDGECAPACITANCE")]
    expected += [("setRC.tcl", layer, "set_layer_rc") for layer in estimate]
    expected += [("rules", layer, "fringe") for layer in layers]
    missing = [" ".join(key) for key in expected if not ratios.seen.get(key)]
    if missing:
        raise Failure(f"no scaled value for {', '.join(missing)}")
    for key, values in sorted(ratios.seen.items()):
        print(f"{' '.join(key):40s} {len(values):5d} values x {min(values):.6f} to {max(values):.6f}, {ratios.zeros[key]} zeros kept")
    print(f"config.mk                                adds {len(banned)} cells to DONT_USE_CELLS; {swapped} setting gets a larger drive")
    if ratios.wrong:
        raise Failure(f"{len(ratios.wrong)} values differ: " + "; ".join(ratios.wrong[:5]))
    print(f"PASS  {args.copy} is the kit with the update")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
