#!/usr/bin/env python3
"""Small-signal capacitance of the kit's decap cells between VDD and VSS, by ngspice."""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def subcircuit(cdl, cell):
    match = re.search(rf"^\.SUBCKT\s+{cell}\s+(.*?)\n(.*?)^\.ENDS", cdl, re.M | re.S | re.I)
    if not match:
        raise SystemExit(f"ERROR no subcircuit {cell} in the CDL")
    pins = match.group(1).split()
    devices = []
    for line in match.group(2).splitlines():
        if not line.strip() or line.startswith("*"):
            continue
        words = line.split()
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise SystemExit(f"ERROR unparsed device line in {cell}: {line}")
        # The kit's MOS models are subcircuits, so each device becomes an X card
        devices.append("X" + " ".join(words))
    if not devices:
        raise SystemExit(f"ERROR {cell} holds no device")
    return pins, devices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--models", required=True, help="the kit's ngspice model folder")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()

    cdl = open(args.cdl).read()
    frequency = 1e6
    results = {}
    for cell in args.cells:
        pins, devices = subcircuit(cdl, cell)
        if sorted(pins) != ["VDD", "VSS"]:
            raise SystemExit(f"ERROR {cell} has pins {pins}, not VDD and VSS")
        deck = "\n".join([
            f"* {cell}: capacitance between VDD and VSS at {args.voltage} V",
            ".lib cornerMOSlv.lib mos_tt",
            f"Vdd VDD 0 dc {args.voltage} ac 1",
            "Vss VSS 0 dc 0",
            *devices,
            ".control",
            f"ac lin 1 {frequency} {frequency}",
            f"let capacitance = -imag(i(Vdd))/(2*3.141592653589793*{frequency})",
            "print capacitance",
            ".endc",
            ".end",
        ]) + "\n"
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "deck.sp"), "w") as handle:
                handle.write(deck)
            with open(os.path.join(folder, ".spiceinit"), "w") as handle:
                handle.write(f"set sourcepath = ( {args.models} )\n")
                for model in ("psp103", "psp103_nqs"):
                    handle.write(f"osdi '{os.path.join(args.models, '..', 'osdi', model + '.osdi')}'\n")
            run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True, timeout=120)
        found = re.search(r"^capacitance\s*=\s*([-+0-9.eE]+)\s*$", run.stdout, re.M)
        if run.returncode != 0 or not found:
            sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
            raise SystemExit(f"ERROR ngspice gave no capacitance for {cell}")
        results[cell] = float(found.group(1)) * 1e15
        print(f"{cell} {results[cell]:.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
