#!/usr/bin/env python3
"""Plans the spare clusters of release 2.0 on the first legal placement: the
grid and clusters of eco/plan_spares.py in the sites that no cell takes, then
each cluster's flop moved to the free site nearest to a register of the root
clock, so that the clock tree puts it on a leaf of registers."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import plan_spares  # noqa: E402


def read_placement(path, sizes, fill):
    """Rows, logic cell centres and the free intervals of each row."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise plan_spares.InputError(f"{path} has no UNITS line")
    dbu = int(match.group(1))

    rows = {}
    for x, y, orient, site_count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        rows.setdefault(int(y), []).append((int(x), int(x) + int(site_count) * int(step), orient, int(step)))
    if not rows:
        raise plan_spares.InputError(f"{path} has no single-row ROW lines")
    row_height = round(3.78 * dbu)

    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        raise plan_spares.InputError(f"{path} has no COMPONENTS section")
    cells = []
    taken = {}
    count = 0
    place = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for chunk in found.group(2).split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        count += 1
        match = place.match(chunk)
        if not match:
            raise plan_spares.InputError(f"unparsed or unplaced component in {path}: {chunk[:80]}")
        name, master, x, y, _ = match.groups()
        if master not in sizes:
            raise plan_spares.InputError(f"{name}: master {master} is in no LEF")
        width, height = (round(value * dbu) for value in sizes[master]["size"])
        x, y = int(x), int(y)
        kind = sizes[master]["class"]
        if not kind.startswith("CORE"):
            for row in rows:
                if y - row_height < row < y + height:
                    taken.setdefault(row, []).append((x, x + width))
            continue
        if True:
            for row in range(y, y + height, row_height):
                taken.setdefault(row, []).append((x, x + width))
            if kind != "CORE SPACER" and master not in fill:
                cells.append(((x + width / 2) / dbu, (y + height / 2) / dbu))
    if count != int(found.group(1)):
        raise plan_spares.InputError(f"{path} declares {found.group(1)} components and holds {count}")

    # Placement blockages (the monitor's keep-out) take their sites too
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if blockages:
        for chunk in blockages.group(1).split(";"):
            if "PLACEMENT" not in chunk:
                continue
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if not box:
                raise plan_spares.InputError(f"unparsed placement blockage in {path}: {chunk.strip()[:80]}")
            x1, y1, x2, y2 = (int(value) for value in box.groups())
            for row in rows:
                if y1 - row_height < row < y2:
                    taken.setdefault(row, []).append((x1, x2))

    # Free intervals: each row segment less the cells on it
    free = {}
    for y, segments in rows.items():
        pieces = []
        cuts = sorted(taken.get(y, []))
        for left, right, _, _ in sorted(segments):
            at = left
            for cut_left, cut_right in cuts:
                if cut_right <= at or cut_left >= right:
                    continue
                if cut_left > at:
                    pieces.append([at, cut_left])
                at = max(at, cut_right)
            if at < right:
                pieces.append([at, right])
        if pieces:
            free[y] = pieces
    return dbu, rows, cells, free


def move_flops(plan_path, registers_path, def_path, lef_paths):
    """Puts each planned flop into the free site nearest to the nearest
    register of the root clock, and rewrites the plan."""
    sizes = plan_spares.read_sizes(lef_paths)
    dbu, rows, _, free = read_placement(def_path, sizes, set())
    registers = []
    with open(registers_path) as handle:
        for line in handle:
            x, y = line.split()
            registers.append((int(x), int(y)))
    if not registers:
        raise plan_spares.InputError(f"no register of the root clock in {registers_path}")
    with open(plan_path) as handle:
        lines = handle.read().splitlines()

    # The planned spares take their sites first
    planned = []
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0].startswith("spare_c"):
            planned.append((index, fields))
    for _, fields in planned:
        name, cell, x, y = fields[0], fields[1], int(fields[2]), int(fields[3])
        width = round(sizes[cell]["size"][0] * dbu)
        pieces = free.get(y, [])
        for piece in pieces:
            if piece[0] <= x and x + width <= piece[1]:
                pieces.remove(piece)
                pieces += [part for part in ([piece[0], x], [x + width, piece[1]]) if part[1] > part[0]]
                break

    moves = []
    for index, fields in planned:
        cell = fields[1]
        if "CLK" not in plan_spares.pins_of(lef_paths, cell):
            continue
        x, y = int(fields[2]), int(fields[3])
        target = min(registers, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
        width = round(sizes[cell]["size"][0] * dbu)
        height = round(sizes[cell]["size"][1] * dbu)
        placed, local = plan_spares.place_cluster([(fields[0], cell, width, height)],
                                                  (target[0] / dbu, target[1] / dbu), dbu, rows, free, 40.0, set())
        if placed is None:
            raise plan_spares.InputError(f"no free site for {fields[0]} within 40 um of the register at {target}")
        free.update(local)
        _, _, new_x, new_y, orient, _, _ = placed[0]
        moves.append(math.hypot(new_x - x, new_y - y) / dbu)
        fields[2], fields[3], fields[4] = str(new_x), str(new_y), orient
        lines[index] = "\t".join(fields)
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(moves)} spare flops moved beside registers of the root clock, "
          f"median {sorted(moves)[len(moves) // 2]:.1f} um, farthest {max(moves):.1f} um from their clusters' plan")


plan_spares.read_layout = read_placement

if __name__ == "__main__":
    if "--move-flops" in sys.argv:
        parser = argparse.ArgumentParser(description=__doc__)
        parser.add_argument("--move-flops", action="store_true")
        parser.add_argument("--plan", required=True)
        parser.add_argument("--registers", required=True, help="x y in database units of each root-clock register")
        parser.add_argument("--def", dest="def_path", required=True)
        parser.add_argument("--lef", nargs="+", required=True)
        parser.add_argument("--config")
        args = parser.parse_args()
        try:
            move_flops(args.plan, args.registers, args.def_path, args.lef)
        except (OSError, ValueError, plan_spares.InputError) as error:
            print(f"ERROR {error}", file=sys.stderr)
            sys.exit(1)
        sys.exit(0)
    sys.exit(plan_spares.main())
