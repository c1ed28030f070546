#!/usr/bin/env python3
"""Plans the spare clusters of a routed layout: a staggered grid over its rows,
and a place in the free sites (the start layout's fill) for every spare cell."""
import argparse
import bisect
import math
import re
import sys
import tomllib


class InputError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"class": None, "size": None, "inputs": 0}
                elif macro and words and words[0] == "CLASS":
                    sizes[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise InputError("no LEF macro read")
    return sizes


def read_layout(path, sizes, fill):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise InputError(f"{path} has no UNITS line")
    dbu = int(match.group(1))

    rows = {}
    for x, y, orient, site_count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        rows.setdefault(int(y), []).append((int(x), int(x) + int(site_count) * int(step), orient, int(step)))
    if not rows:
        raise InputError(f"{path} has no single-row ROW lines")

    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        raise InputError(f"{path} has no COMPONENTS section")
    cells = []
    free = {}
    count = 0
    place = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for chunk in found.group(2).split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        count += 1
        match = place.match(chunk)
        if not match:
            raise InputError(f"unparsed or unplaced component in {path}: {chunk[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise InputError(f"{name}: master {master} is in no LEF")
        kind = sizes[master]["class"]
        if not kind.startswith("CORE"):
            continue
        width, height = (round(value * dbu) for value in sizes[master]["size"])
        x, y = int(x), int(y)
        if master in fill:
            free.setdefault(y, []).append((x, x + width))
        elif kind != "CORE SPACER":
            cells.append(((x + width / 2) / dbu, (y + height / 2) / dbu))
    if count != int(found.group(1)):
        raise InputError(f"{path} declares {found.group(1)} components and holds {count}")

    # Free intervals of each row: abutting fill cells joined
    for y, pieces in free.items():
        pieces.sort()
        joined = [list(pieces[0])]
        for left, right in pieces[1:]:
            if left == joined[-1][1]:
                joined[-1][1] = right
            else:
                joined.append([left, right])
        free[y] = joined
    return dbu, rows, cells, free


class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.table = {}
        for index, (x, y) in enumerate(points):
            self.table.setdefault((int(x // size), int(y // size)), []).append(index)
        self.points = points

    def within(self, x, y, reach):
        span = int(reach // self.size) + 1
        column, row = int(x // self.size), int(y // self.size)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for index in self.table.get((i, j), ()):
                    px, py = self.points[index]
                    if math.hypot(px - x, py - y) <= reach:
                        yield index


def nearest_row_point(rows, dbu, x, y):
    best = None
    for row_y, segments in rows.items():
        for left, right, _, _ in segments:
            px = min(max(x, left / dbu), right / dbu)
            py = row_y / dbu + 1.89
            distance = math.hypot(px - x, py - y)
            if best is None or distance < best[0]:
                best = (distance, px, py)
    return best[1], best[2]


def row_orient(rows, y, x):
    for left, right, orient, step in rows[y]:
        if left <= x < right:
            return orient, left, step
    return None


def place_cluster(cells, point, dbu, rows, free, window, flops):
    """Puts each cell, widest first, into the free site nearest to the point.
    Works on a copy of the free intervals near the point, and returns the
    places with that copy."""
    px, py = (round(value * dbu) for value in point)
    ys = sorted(free)
    low = bisect.bisect_left(ys, py - window * dbu)
    high = bisect.bisect_right(ys, py + window * dbu)
    local = {y: [list(piece) for piece in free[y]] for y in ys[low:high]}
    placed = []
    for name, master, width, height in sorted(cells, key=lambda cell: (cell[1] in flops, -cell[2])):
        best = None
        for y, pieces in local.items():
            for index, (left, right) in enumerate(pieces):
                if right - left < width:
                    continue
                found = row_orient(rows, y, left)
                if found is None:
                    continue
                orient, origin, step = found
                x = min(max(px - width // 2, left), right - width)
                x = origin + round((x - origin) / step) * step
                if x < left:
                    x += step
                if x + width > right:
                    x -= step
                if x < left:
                    continue
                distance = math.hypot(x + width / 2 - px, y + height / 2 - py)
                if best is None or distance < best[0]:
                    best = (distance, y, index, x, orient)
        if best is None:
            return None, None
        _, y, index, x, orient = best
        left, right = local[y][index]
        local[y][index:index + 1] = [piece for piece in ([left, x], [x + width, right]) if piece[1] > piece[0]]
        placed.append((name, master, x, y, orient, width, height))
    return placed, local


def centre_and_radius(placed, dbu, flops):
    """Centre and radius of a cluster's gates and ties. Its flop is placed
    here only for a start: the stage moves it beside a clock leaf."""
    points = [((x + width / 2) / dbu, (y + height / 2) / dbu)
              for _, master, x, y, _, width, height in placed if master not in flops]
    cx = sum(point[0] for point in points) / len(points)
    cy = sum(point[1] for point in points) / len(points)
    return (cx, cy), max(math.hypot(x - cx, y - cy) for x, y in points)


def best_cluster(cells, point, dbu, rows, free, shift, window, flops):
    """Of the places within the shift of the point, the one where the cluster
    packs tightest; it is then taken out of the free sites."""
    best = None
    steps = 2
    for i in range(-steps, steps + 1):
        for j in range(-steps, steps + 1):
            offset = math.hypot(i, j) * shift / steps
            if offset > shift:
                continue
            x, y = nearest_row_point(rows, dbu, point[0] + i * shift / steps, point[1] + j * shift / steps)
            placed, local = place_cluster(cells, (x, y), dbu, rows, free, window, flops)
            if placed is None:
                continue
            centre, radius = centre_and_radius(placed, dbu, flops)
            score = radius + 0.25 * offset
            if best is None or score < best[0]:
                best = (score, placed, local, centre, radius)
    if best is None:
        raise InputError(f"no free sites for a cluster within {window} um of {point}")
    free.update(best[2])
    return best[1], best[3], best[4]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="clusters and spare places, tab separated")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        reach = float(config["reach_um"])
        radius = float(config["grid_radius_um"])
        tie_cell = config["tie_cell"]
        tie_fanout = int(config["tie_fanout"])
        mix = config["mix"]
        sizes = read_sizes(args.lef)
        dbu, rows, cells, free = read_layout(args.def_path, sizes, set(config["fill"]["cells"]))
        inputs = read_inputs(args.lef, mix)
    except (OSError, KeyError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if not cells or not free:
        print("ERROR no logic cell or no fill in the layout", file=sys.stderr)
        return 2

    # Staggered grid: rows of points 1.5 radii apart, each shifted by half a
    # pitch, cover the plane within the radius
    pitch_x = math.sqrt(3.0) * radius
    pitch_y = 1.5 * radius
    left = min(segment[0] for segments in rows.values() for segment in segments) / dbu
    right = max(segment[1] for segments in rows.values() for segment in segments) / dbu
    bottom = min(rows) / dbu
    top = max(rows) / dbu + 3.78
    buckets = Buckets(cells, 50.0)
    grid = []
    for j in range(int((top - bottom) / pitch_y) + 2):
        y = bottom + j * pitch_y
        shift = pitch_x / 2 if j % 2 else 0.0
        for i in range(int((right - left) / pitch_x) + 2):
            grid.append((left + shift + i * pitch_x, y))

    # Each point moves to the nearest row and stays only if logic lies within reach
    planned = []
    for x, y in grid:
        px, py = nearest_row_point(rows, dbu, x, y)
        if any(True for _ in buckets.within(px, py, reach)):
            planned.append((px, py, "grid"))

    # Cells beyond the radius get a cluster of their own, farthest first
    added = 0
    while True:
        covered = set()
        for px, py, _ in planned:
            covered.update(buckets.within(px, py, radius))
        if len(covered) == len(cells):
            break
        worst = max((min(math.hypot(x - px, y - py) for px, py, _ in planned), x, y)
                    for index, (x, y) in enumerate(cells) if index not in covered)
        px, py = nearest_row_point(rows, dbu, worst[1], worst[2])
        planned.append((px, py, "added"))
        added += 1
        if added > 100:
            print("ERROR more than 100 clusters added beyond the grid", file=sys.stderr)
            return 1

    # Points moved off the macros often duplicate their neighbours: drop each
    # one whose cells all stay within the radius of another, smallest first
    reached = [set(buckets.within(px, py, radius)) for px, py, _ in planned]
    counts = [0] * len(cells)
    for indices in reached:
        for index in indices:
            counts[index] += 1
    dropped = 0
    for position in sorted(range(len(planned)), key=lambda item: len(reached[item])):
        if all(counts[index] > 1 for index in reached[position]):
            for index in reached[position]:
                counts[index] -= 1
            planned[position] = None
            dropped += 1
    planned = sorted((point for point in planned if point is not None), key=lambda point: (point[1], point[0]))

    # Cells of each cluster into the free sites near its point. Cells left
    # beyond the reach of the placed centres get another cluster.
    spare_inputs = sum(inputs[cell] * count for cell, count in mix.items())
    ties = (spare_inputs + tie_fanout - 1) // tie_fanout

    def members_of(cluster):
        prefix = f"spare_c{cluster:03d}"
        members = []
        index = 0
        for cell, count in mix.items():
            for _ in range(count):
                members.append((f"{prefix}_g{index:02d}", cell))
                index += 1
        members += [(f"{prefix}_tie{tie}", tie_cell) for tie in range(ties)]
        return [(name, cell, *(round(value * dbu) for value in sizes[cell]["size"])) for name, cell in members]

    flops = {cell for cell in mix if config["clock_pin"] in pins_of(args.lef, cell)}
    margin = 2.0

    placed = []
    centres = []
    spreads = []
    try:
        for px, py, source in planned:
            members, centre, spread = best_cluster(members_of(len(placed)), (px, py), dbu, rows, free, 30.0, 60.0, flops)
            placed.append((len(placed), source, members))
            centres.append(centre)
            spreads.append(spread)
        while True:
            centre_buckets = Buckets(centres, 100.0)
            worst = (0.0, None, None)
            for x, y in cells:
                nearest = min((math.hypot(x - centres[index][0], y - centres[index][1])
                               for index in centre_buckets.within(x, y, 2 * reach)), default=math.inf)
                if nearest > worst[0]:
                    worst = (nearest, x, y)
            if worst[0] <= reach - margin or len(placed) > len(planned) + 50:
                break
            members, centre, spread = best_cluster(members_of(len(placed)), worst[1:], dbu, rows, free, 30.0, 60.0, flops)
            placed.append((len(placed), "reach", members))
            centres.append(centre)
            spreads.append(spread)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    worst = worst[0]
    added += len(placed) - len(planned)

    row_area = sum((right - left) * 3.78 / dbu for segments in rows.values() for left, right, _, _ in segments)
    with open(args.out, "w") as out:
        out.write("# Spare clusters planned by eco/plan_spares.py; generated, not edited\n")
        out.write(f"# rows {row_area / 1e6:.3f} mm2, grid {pitch_x:.1f} x {pitch_y:.1f} um, {len(grid)} points, "
                  f"{added} added, {dropped} dropped, {len(placed)} clusters, largest reach {worst:.1f} um\n")
        out.write("instance\tcell\tx_dbu\ty_dbu\torient\tcluster\tsource\n")
        for cluster, source, members in placed:
            for name, master, x, y, orient, _, _ in sorted(members):
                out.write(f"{name}\t{master}\t{x}\t{y}\t{orient}\t{cluster:03d}\t{source}\n")
    print(f"row area {row_area / 1e6:.3f} mm2, {len(cells)} logic cells")
    print(f"grid pitch {pitch_x:.1f} um by {pitch_y:.1f} um, {len(grid)} points, {added} added for uncovered cells, "
          f"{dropped} dropped as redundant, {len(placed)} clusters of {len(members)} cells")
    print(f"largest distance from a logic cell to a cluster centre {worst:.1f} um (reach {reach:.0f} um), "
          f"largest cluster radius {max(spreads):.1f} um")
    if worst > reach:
        print(f"ERROR a logic cell lies {worst:.1f} um from the nearest cluster", file=sys.stderr)
        return 1
    return 0


def pins_of(paths, cell):
    pins = []
    for path in paths:
        inside = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    inside = words[1:2] == [cell]
                elif inside and words[:1] == ["PIN"]:
                    pins.append(words[1])
    return pins


def read_inputs(paths, mix):
    """Signal inputs of each cell of the mix, from the LEF's pins."""
    inputs = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in mix and len(words) >= 2 and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[:1] == ["DIRECTION"]:
                    direction = words[1]
                elif pin and words[:1] == ["USE"]:
                    use = words[1]
                elif pin and words[:2] == ["END", pin]:
                    if direction == "INPUT" and use == "SIGNAL":
                        inputs[macro] = inputs.get(macro, 0) + 1
                    pin = None
    missing = [cell for cell in mix if cell not in inputs]
    if missing:
        raise InputError(f"no input pins read for {', '.join(missing)}")
    return inputs


if __name__ == "__main__":
    sys.exit(main())
