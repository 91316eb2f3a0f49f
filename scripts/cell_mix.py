#!/usr/bin/env python3
# ============================================================================
# cell_mix.py: standard-cell count and threshold mix of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(L|R|SL|SRAM))\b", re.M)


def count_cells(path):
    with open(path) as handle:
        text = handle.read()
    pattern = DEF_COMPONENT if path.endswith(".def") else VERILOG_INSTANCE
    counts = collections.Counter()
    for cell, flavour in pattern.findall(text):
        if not PHYSICAL.match(cell):
            counts[FLAVOURS[flavour]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog or DEF")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share, in percent")
    options = parser.parse_args()

    counts = count_cells(options.netlist)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"cell_mix: no standard cells found in {options.netlist}")

    slvt_share = 100.0 * counts["SLVT"] / total
    print(f"standard_cells {total}")
    for flavour in FLAVOURS.values():
        print(f"{flavour.lower()}_cells {counts[flavour]}")
    print(f"slvt_share_pct {slvt_share:.1f}")

    if slvt_share > options.slvt_max:
        print(f"FAIL: SLVT share {slvt_share:.1f}% is over {options.slvt_max:.1f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
