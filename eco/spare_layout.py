"""LEF, DEF and flat Verilog reading for the spare-cell check."""
import re

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
IGNORED = {"wire", "tri", "supply0", "supply1", "reg"}
PORTS = {"input", "output", "inout"}


class InputError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signals(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in SUPPLY_USES]


def read_lef_macros(paths):
    """Class, size and pins (direction, use) of every macro of the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif words[:2] == ["END", macro.name]:
                    macro = pin = None
                elif pin is None and words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif pin is None and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    macro.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1]
    incomplete = sorted(name for name, macro in macros.items() if macro.kind is None or macro.width is None)
    if not macros or incomplete:
        raise InputError(f"LEF macros without class or size: {', '.join(incomplete[:5]) or 'none read'}")
    for macro in macros.values():
        macro.pins = {pin: tuple(value) for pin, value in macro.pins.items()}
    return macros


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient

    def centre(self, macro):
        """Centre in microns, from the placed corner and the turned size."""
        width, height = macro.width, macro.height
        if self.orient in TURNED:
            width, height = height, width
        return self.x + width / 2, self.y + height / 2


def read_components(path):
    """Design name and placed components of a DEF; positions in microns."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise InputError(f"{path} has no UNITS line")
    dbu = float(match.group(1))
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = match.group(1) if match else "?"

    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        raise InputError(f"{path} has no COMPONENTS section")
    components = []
    for chunk in found.group(2).split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component in {path}: {' '.join(words[:8])}")
        status = x = y = orient = None
        for index in range(3, len(words)):
            if words[index - 1] != "+" or words[index] not in ("PLACED", "FIXED", "COVER"):
                continue
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise InputError(f"unparsed placement in {path}: {' '.join(words[:12])}")
            try:
                x, y = int(place[1]) / dbu, int(place[2]) / dbu
            except ValueError:
                raise InputError(f"unparsed placement in {path}: {' '.join(words[:12])}") from None
            status, orient = words[index], place[4]
        components.append(Component(words[1].replace("\\", ""), words[2], status, x, y, orient))
    if len(components) != int(found.group(1)):
        raise InputError(f"{path} declares {found.group(1)} components and holds {len(components)}")
    return design, components


def _net_name(tokens, where):
    if not tokens:
        return None
    if "{" in tokens or "}" in tokens or "," in tokens:
        raise InputError(f"unparsed net on a pin of {where}: {' '.join(tokens[:8])}")
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    return name + "".join(tokens[1:])


def _statements(text, path):
    current = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise InputError(f"unparsed text before endmodule in {path}: {' '.join(current[:8])}")
            yield [token]
        else:
            current.append(token)
    if current:
        raise InputError(f"unparsed text at the end of {path}: {' '.join(current[:8])}")


def read_netlist(path):
    """Ports, assigned nets and instances (master, pin -> net or None) of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    ports, assigned, instances = set(), set(), {}
    modules = 0
    for words in _statements(text, path):
        head = words[0]
        if head == "module":
            modules += 1
        elif head == "endmodule" or head in IGNORED:
            continue
        elif head in PORTS:
            names = [word for word in words[1:] if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word)]
            bits = re.fullmatch(r"\[ (\d+) : (\d+) \]", " ".join(words[1:6])) if len(words) > 6 else None
            for name in names:
                name = name.lstrip("\\")
                if bits:
                    low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                ports.add(name)
        elif head == "assign":
            if "=" not in words:
                raise InputError(f"unparsed assign in {path}: {' '.join(words[:8])}")
            split = words.index("=")
            assigned.add(_net_name(words[1:split], path))
            assigned.add(_net_name(words[split + 1:], path))
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            name = words[1][1:] if words[1].startswith("\\") else words[1]
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] != "." or words[index + 2] != "(":
                    raise InputError(f"unparsed connection of {name} in {path}: {' '.join(words[index:index + 6])}")
                try:
                    close = words.index(")", index + 3)
                except ValueError:
                    raise InputError(f"unclosed connection of {name} in {path}") from None
                pin, tokens = words[index + 1], words[index + 3:close]
                if tokens[:1] == ["{"] and tokens[-1:] == ["}"]:
                    # Bus pin: the first net of the concatenation is the highest bit
                    parts = [[]]
                    for token in tokens[1:-1]:
                        if token == ",":
                            parts.append([])
                        else:
                            parts[-1].append(token)
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = _net_name(part, name)
                else:
                    pins[pin] = _net_name(tokens, name)
                index = close + 1
                if words[index] == ",":
                    index += 1
            if name in instances:
                raise InputError(f"instance {name} appears twice in {path}")
            instances[name] = (head, pins)
        else:
            raise InputError(f"unparsed statement in {path}: {' '.join(words[:8])}")
    if modules != 1:
        raise InputError(f"{path} holds {modules} modules, and the check reads one flat module")
    if not instances:
        raise InputError(f"{path} has no instances")
    return ports, assigned, instances
