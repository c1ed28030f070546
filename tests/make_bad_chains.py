#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which a clk flop of a scan chain is clocked by pclk."""
import re
import sys

CORE_FLOP = r"u_core_reset_sync[./]second_stage\$\S*"
APB_FLOP = r"u_apb_reset_sync[./]second_stage\$\S*"


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    core_pin = re.search(rf"\(\s+({CORE_FLOP})\s+CLK\s+\)", nets)
    apb_pin = re.search(rf"\(\s+({APB_FLOP})\s+CLK\s+\)", nets)
    if not core_pin or not apb_pin:
        sys.exit(f"make_bad_chains: the reset synchronizers' clock pins are not in {source}")

    # Move the core flop's clock pin onto the net that clocks the APB flop
    moved = core_pin.group(0)
    nets = nets[:core_pin.start()] + nets[core_pin.end():]
    apb_pin = re.search(rf"\(\s+({APB_FLOP})\s+CLK\s+\)", nets)
    nets = nets[:apb_pin.end()] + " " + moved + nets[apb_pin.end():]
    with open(target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_chains.py PLACED.def BAD.def")
    main(sys.argv[1], sys.argv[2])
