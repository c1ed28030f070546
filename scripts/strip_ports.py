#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires."""
import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            raise ValueError(f"port {port} is not in the port list of {top}")
        names.remove(port)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
        if count != 1:
            raise ValueError(f"no single output declaration of {port}")
    port_list = ",\n    ".join(names)
    return f"{text[:header.start()]}module {top} ({port_list});{body}{text[body_end:]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text = strip(text, args.top, args.port)
        with open(args.copy, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        sys.exit(f"strip_ports: {error}")


if __name__ == "__main__":
    main()
