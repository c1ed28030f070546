#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one block, and the layers of the difference."""
import argparse
import re
import sys


class InputError(Exception):
    pass


def read_nets(path):
    """Each signal net's pins and wiring, as sets of pieces on named layers."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not found:
        raise InputError(f"{path} has no NETS section")
    nets = {}
    for chunk in found.group(2).split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        match = re.match(r"-\s+(\S+)(.*)", chunk, re.S)
        if not match:
            raise InputError(f"unparsed net in {path}: {chunk[:80]}")
        name, body = match.groups()
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        pieces = set()
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", body, re.S)
        if routed:
            for piece in re.split(r"\s+NEW\s+", routed.group(1)):
                piece = piece.split("+")[0].strip()
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                vias = tuple(word for word in words[1:] if re.match(r"^[A-Za-z]\w*$", word) and word not in ("RECT", "MASK"))
                pieces.add((layer, " ".join(words[1:]), vias))
        nets[name] = (pins, pieces)
    if len(nets) != int(found.group(1)):
        raise InputError(f"{path} declares {found.group(1)} nets and holds {len(nets)}")
    return nets


def via_layer(name):
    match = re.match(r"^(Via\d|TopVia\d)", name, re.I)
    if not match:
        raise InputError(f"via {name} has no cut layer in its name")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, InputError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = []
    repinned = []
    layers = {}
    try:
        for name in sorted(set(before) | set(after)):
            old_pins, old_pieces = before.get(name, (frozenset(), set()))
            new_pins, new_pieces = after.get(name, (frozenset(), set()))
            if old_pins != new_pins:
                repinned.append(name)
            changed = old_pieces ^ new_pieces
            if not changed:
                continue
            rerouted.append(name)
            for layer, _, vias in changed:
                layers[layer] = layers.get(layer, 0) + 1
                for via in vias:
                    cut = via_layer(via)
                    layers[cut] = layers.get(cut, 0) + 1
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    print(f"nets {len(before)} before, {len(after)} after: {len(added)} added, {len(removed)} removed, "
          f"{len(repinned)} with other pins, {len(rerouted)} with other wiring")
    print("layers touched (changed pieces): " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for name in rerouted:
        print(f"rerouted {name}{' (pins changed)' if name in repinned else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
