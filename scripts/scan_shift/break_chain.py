#!/usr/bin/env python3
# ============================================================================
# break_chain.py: netlist copy with one scan flop pin cut
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", type=int, default=1000, help="which scan flop, counted in file order")
    parser.add_argument("--pin", choices=["SI", "SE"], default="SI")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # SI left open breaks the chain in the netlist itself. SE tied low keeps
    # the netlist connected, so that only the shift simulation can see it.
    flops = list(re.finditer(r"\bSDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    if options.flop >= len(flops):
        sys.exit(f"break_chain: the netlist has only {len(flops)} scan flops")
    flop = flops[options.flop]
    pins = flop.group(2)
    replacement = "()" if options.pin == "SI" else "(1'b0)"
    pins, count = re.subn(rf"\.{options.pin}\s*\([^)]*\)", f".{options.pin}{replacement}", pins)
    if count != 1:
        sys.exit(f"break_chain: no {options.pin} pin on {flop.group(1)}")

    with open(options.copy, "w") as handle:
        handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
    print(f"break_chain: {flop.group(1)} has {options.pin} {'open' if options.pin == 'SI' else 'tied low'}")


if __name__ == "__main__":
    main()
