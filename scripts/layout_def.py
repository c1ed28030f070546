"""DEF and LEF reading shared by the layout measurement scripts."""
import re


class InputError(Exception):
    pass


def read_lef_cells(paths):
    """Class and area of each macro of the LEF files."""
    cells = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "area": None}
                elif macro and words and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    cells[macro]["area"] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    incomplete = sorted(name for name, cell in cells.items() if cell["class"] is None or cell["area"] is None)
    if not cells or incomplete:
        raise InputError(f"LEF macros without class or size: {', '.join(incomplete[:5]) or 'none read'}")
    return cells


def read_def(path):
    """Units, die, rows, components (name, master) and blockages of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise InputError(f"{path} has no UNITS line")
    dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise InputError(f"{path} has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in match.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        raise InputError(f"{path} has no ROW lines")
    design["rows"] = [(site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu)
                      for site, x, y, count_x, count_y, step_x, _ in rows]

    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise InputError(f"{path} has no COMPONENTS section")
    components = []
    for chunk in found.group(2).split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component in {path}: {' '.join(words[:6])}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(found.group(1)):
        raise InputError(f"{path} declares {found.group(1)} components and holds {len(components)}")
    design["components"] = components

    blockages = []
    found = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if found:
        kind = None
        pattern = r"-\s+(LAYER\s+\S+|PLACEMENT)|RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for token in re.findall(pattern, found.group(1)):
            if token[0]:
                kind = token[0].split()[-1]
            else:
                blockages.append((kind, tuple(int(value) / dbu for value in token[1:])))
    design["blockages"] = blockages
    return design
