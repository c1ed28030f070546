#!/usr/bin/env python3
"""Fails when a fixed instance (a macro) of the frozen layout differs in the ECO's."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


class Failure(Exception):
    pass


def fixed_instances(path):
    """{name: (master, x, y, orientation)} of the FIXED components."""
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < start:
        raise Failure(f"{path}: no COMPONENTS section")
    found = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed component: {statement[:80]}")
        if match[3] == "FIXED":
            if match[4] is None:
                raise Failure(f"{path}: unparsed place of {match[1]}")
            found[match[1]] = match[2], match[4], match[5], match[6]
    if not found:
        raise Failure(f"{path}: no fixed instance")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    args = parser.parse_args()
    before, after = fixed_instances(args.start), fixed_instances(args.final)
    changes = [f"{name} removed or no longer fixed" for name in before.keys() - after.keys()]
    changes += [f"{name} added" for name in after.keys() - before.keys()]
    changes += [f"{name} was {' '.join(before[name])}, is {' '.join(after[name])}"
                for name in sorted(before.keys() & after.keys()) if before[name] != after[name]]
    if changes:
        raise Failure(f"{len(changes)} fixed instances differ: " + "; ".join(changes[:5]))
    print(f"PASS  {len(before)} fixed instances as frozen: {', '.join(sorted({master for master, *_ in before.values()}))}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
