#!/usr/bin/env python3
"""Writes a run-time copy of the ihp-sg13g2 platform with the late kit update applied."""

import argparse
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

TECH_LEF = "lef/sg13g2_tech.lef"
RC_SCRIPT = "setRC.tcl"
RULES = "IHP_rcx_patterns.rules"
RULES_LINK = "rcx_patterns.rules"
CONFIG = "config.mk"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


class UpdateError(Exception):
    pass


def number(value):
    return f"{value:.10g}"


def load_update(path):
    with open(path, "rb") as file:
        update = tomllib.load(file)
    banned = update.get("banned")
    factors = update.get("capacitance")
    estimate = update.get("estimate_layers")
    larger = update.get("larger", {})
    if not banned or not all(isinstance(cell, str) for cell in banned):
        raise UpdateError(f"{path}: 'banned' must list cell names")
    if not factors or not all(isinstance(value, (int, float)) and value > 0 for value in factors.values()):
        raise UpdateError(f"{path}: [capacitance] must give a positive factor for each layer")
    if not estimate or set(estimate) - set(factors):
        raise UpdateError(f"{path}: 'estimate_layers' must name layers of [capacitance]")
    if set(larger) - set(banned) or set(larger.values()) & set(banned):
        raise UpdateError(f"{path}: [larger] must map banned cells to cells that are not banned")
    return banned, {layer: float(value) for layer, value in factors.items()}, estimate, larger


def routing_layers(text):
    layers, name = [], None
    for line in text.splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
            name = match[1]
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(name)
        elif re.match(r"\s*END\s+", line):
            name = None
    return layers


def scale_lef(text, factors):
    """Scales CPERSQDIST and EDGECAPACITANCE of each updated layer."""
    layers = routing_layers(text)
    if unknown := set(factors) - set(layers):
        raise UpdateError(f"{TECH_LEF}: no routing layer {', '.join(sorted(unknown))}")
    found, layer, lines = set(), None, []
    for line in text.splitlines(keepends=True):
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
            layer = match[1]
        elif re.match(r"\s*END\s+", line):
            layer = None
        for kind, pattern in (("CPERSQDIST", r"(\s*CAPACITANCE\s+CPERSQDIST\s+)(" + NUMBER + r")(\s*;)"),
                              ("EDGECAPACITANCE", r"(\s*EDGECAPACITANCE\s+)(" + NUMBER + r")(\s*;)")):
            match = re.match(pattern, line)
            if match and layer in factors:
                if (layer, kind) in found:
                    raise UpdateError(f"{TECH_LEF}: {layer} gives {kind} twice")
                found.add((layer, kind))
                line = match[1] + number(float(match[2]) * factors[layer]) + line[match.end(2):]
        lines.append(line)
    missing = [f"{layer} {kind}" for layer in factors for kind in ("CPERSQDIST", "EDGECAPACITANCE") if (layer, kind) not in found]
    if missing:
        raise UpdateError(f"{TECH_LEF}: no {', '.join(missing)}")
    return "".join(lines)


def scale_rc(text, factors, estimate):
    """Scales the capacitance of set_layer_rc on each layer, and of set_wire_rc by the estimate layers' factor."""
    wire_factors = {factors[layer] for layer in estimate}
    if len(wire_factors) != 1:
        raise UpdateError("the estimate layers have different factors, so set_wire_rc has no single one")
    wire_factor = wire_factors.pop()
    found, wires, lines = set(), 0, []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words:
            if words[0] == "set_layer_rc":
                if "-layer" not in words:
                    lines.append(line)
                    continue
                layer = words[words.index("-layer") + 1]
                if layer not in estimate:
                    raise UpdateError(f"{RC_SCRIPT}: {layer} is not an estimate layer of the update")
                if layer in found:
                    raise UpdateError(f"{RC_SCRIPT}: {layer} is set twice")
                found.add(layer)
                factor = factors[layer]
            else:
                wires += 1
                factor = wire_factor
            match = re.search(r"(-capacitance\s+)(" + NUMBER + r")", line)
            if not match:
                raise UpdateError(f"{RC_SCRIPT}: unreadable capacitance in: {line.strip()}")
            line = line[:match.start(2)] + number(float(match[2]) * factor) + line[match.end(2):]
        lines.append(line)
    if missing := [layer for layer in estimate if layer not in found]:
        raise UpdateError(f"{RC_SCRIPT}: no set_layer_rc for {', '.join(missing)}")
    if wires == 0:
        raise UpdateError(f"{RC_SCRIPT}: no set_wire_rc")
    return "".join(lines)


def scale_rules(text, factors, layers):
    """Scales coupling and fringe capacitance in every table of each layer; resistance tables stay.

    A table row is 'distance coupling fringe resistance'. In a RESOVER table
    the second and third columns are distances, so those rows are kept."""
    lines, layer, kind, inside, scaled = [], None, None, False, set()
    fixed = (r"Extraction Rules for OpenRCX", r"DIAGMODEL (ON|OFF)", r"LayerCount \d+", r"DensityRate .*",
             r"DensityModel \d+", r"END DensityModel \d+", r"WIDTH Table \d+ entries:.*", r"")
    count = None
    for row, line in enumerate(text.splitlines(keepends=True), 1):
        stripped = line.strip()
        if match := re.fullmatch(r"LayerCount (\d+)", stripped):
            count = int(match[1])
        if match := re.fullmatch(r"Metal (\d+) (\w+)(?: .*)?", stripped):
            index = int(match[1])
            if not 1 <= index <= len(layers):
                raise UpdateError(f"{RULES}:{row}: layer {index} is not a routing layer of the LEF")
            layer = layers[index - 1]
            if match[2] not in RULE_KINDS:
                raise UpdateError(f"{RULES}:{row}: unknown table: {stripped}")
            kind = match[2]
        elif re.fullmatch(r"DIST count \d+ width " + NUMBER, stripped):
            inside = True
        elif stripped == "END DIST":
            inside = False
        elif inside and re.fullmatch(r"(" + NUMBER + r"\s+){3}" + NUMBER, stripped):
            if layer not in factors:
                raise UpdateError(f"{RULES}:{row}: {layer} has no factor in the update")
            if kind != "RESOVER":
                distance, coupling, fringe, resistance = stripped.split()
                factor = factors[layer]
                line = " ".join([distance, number(float(coupling) * factor), number(float(fringe) * factor), resistance]) + "\n"
                scaled.add(layer)
        elif not any(re.fullmatch(pattern, stripped) for pattern in fixed):
            raise UpdateError(f"{RULES}:{row}: unparsed line: {stripped}")
        lines.append(line)
    if count != len(layers):
        raise UpdateError(f"{RULES}: LayerCount {count}, but the LEF has {len(layers)} routing layers")
    if missing := [layer for layer in factors if layer not in scaled]:
        raise UpdateError(f"{RULES}: no capacitance table for {', '.join(missing)}")
    return "".join(lines)


def update_config(text, banned, larger):
    """Adds the banned cells to DONT_USE_CELLS. A setting that names a banned
    cell gets its larger drive, or the update stops."""
    if not re.search(r"^export DONT_USE_CELLS\s*\+?=", text, re.M):
        raise UpdateError(f"{CONFIG}: no DONT_USE_CELLS")
    lines, dont_use = [], False
    for row, line in enumerate(text.splitlines(keepends=True), 1):
        dont_use = line.startswith("export DONT_USE_CELLS") or dont_use
        named = [cell for cell in banned if re.search(rf"\b{cell}\b", line)]
        if named and not dont_use and not line.lstrip().startswith("#"):
            if not all(cell in larger for cell in named):
                raise UpdateError(f"{CONFIG}:{row}: names the banned {named[0]}, which has no larger drive in the update")
            for cell in named:
                line = re.sub(rf"\b{cell}\b", larger[cell], line)
        lines.append(line)
        dont_use = dont_use and line.rstrip().endswith("\\")
    return "".join(lines).rstrip("\n") + "\n\n# Late kit update: cells barred by the yield finding\nexport DONT_USE_CELLS += " + " ".join(banned) + "\n"


def inside(path, folder):
    return folder is not None and (path == folder or folder in path.parents)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the installed platform folder")
    parser.add_argument("--update", required=True, type=Path, help="the update's TOML file")
    parser.add_argument("--out", required=True, type=Path, help="folder of the run-time copy")
    args = parser.parse_args()

    kit, out = args.kit.resolve(), args.out.resolve()
    for name in ("FLOW_HOME", "PDK_ROOT"):
        root = Path(os.environ[name]).resolve() if os.environ.get(name) else None
        if inside(out, root):
            raise UpdateError(f"{out} lies inside ${name}; the copy must go to a build folder")
    if inside(out, kit) or inside(kit, out):
        raise UpdateError("the copy and the kit overlap")
    for relative in (TECH_LEF, RC_SCRIPT, RULES, RULES_LINK, CONFIG):
        if not (kit / relative).is_file():
            raise UpdateError(f"missing input {kit / relative}")
    if not args.update.is_file():
        raise UpdateError(f"missing input {args.update}")
    if os.path.realpath(kit / RULES_LINK) != os.path.realpath(kit / RULES):
        raise UpdateError(f"{RULES_LINK} is not the link to {RULES}")

    banned, factors, estimate, larger = load_update(args.update)
    lef = (kit / TECH_LEF).read_text()
    layers = routing_layers(lef)
    if unscaled := [layer for layer in layers if layer not in factors]:
        raise UpdateError(f"the update gives no factor for the routing layers {', '.join(unscaled)}")
    results = {
        TECH_LEF: scale_lef(lef, factors),
        RC_SCRIPT: scale_rc((kit / RC_SCRIPT).read_text(), factors, estimate),
        RULES: scale_rules((kit / RULES).read_text(), factors, layers),
        CONFIG: update_config((kit / CONFIG).read_text(), banned, larger),
    }

    # Build next to the target and swap, so that a failed run leaves no half copy
    part = out.with_name(out.name + ".part")
    shutil.rmtree(part, ignore_errors=True)
    shutil.copytree(kit, part, symlinks=True)
    for relative, text in results.items():
        target = part / relative
        target.unlink()
        target.write_text(text)
    if out.exists():
        if not (out / CONFIG).is_file():
            raise UpdateError(f"{out} exists and is no platform copy; remove it by hand")
        shutil.rmtree(out)
    part.rename(out)
    for layer in layers:
        print(f"{layer:10s} capacitance x {factors[layer]:g}")
    print(f"banned: {' '.join(banned)}")
    print(f"wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except (UpdateError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"kit_update: {error}")
