#!/usr/bin/env python3
"""Fails when a gate-level netlist holds any cell that the late kit update bans."""

import argparse
import re
import sys
import tomllib
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}


class Failure(Exception):
    pass


def statements(text):
    current = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield current
            current = []
        elif token in ("endmodule",):
            if current:
                raise Failure(f"unparsed text before endmodule: {' '.join(current[:8])}")
            yield [token]
        else:
            current.append(token)
    if current:
        raise Failure(f"unparsed text at the end: {' '.join(current[:8])}")


def count_cells(text):
    cells, modules = Counter(), 0
    for words in statements(text):
        head = words[0]
        if head == "module":
            modules += 1
        elif head in DECLARATIONS or head == "endmodule":
            continue
        elif len(words) >= 3 and re.fullmatch(r"[A-Za-z_][\w$]*", head) and words[1] != "(" and "(" in words:
            cells[head] += 1
        else:
            raise Failure(f"unparsed statement: {' '.join(words[:8])}")
    if modules == 0 or not cells:
        raise Failure("no module with instances")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--update", required=True, help="the update's TOML file, with the banned cells")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog")
    args = parser.parse_args()
    with open(args.update, "rb") as file:
        banned = tomllib.load(file)["banned"]
    with open(args.netlist) as file:
        cells = count_cells(file.read())
    found = {cell: cells[cell] for cell in banned if cells[cell]}
    for cell in banned:
        print(f"{cell:24s} {cells[cell]}")
    if found:
        raise Failure(f"{sum(found.values())} banned cells in {args.netlist}")
    print(f"PASS  none of {len(banned)} banned cells among {sum(cells.values())} instances of {len(cells)} cells")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
