#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT share of each level, limit check
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import count_cells  # noqa: E402


def block_instances(path, block):
    """Instances of a hardened block in a netlist or DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        pattern = rf"^\s*-\s+\S+\s+{re.escape(block)}\b"
    else:
        pattern = rf"^\s*{re.escape(block)}\s+\S+\s*\("
    return len(re.findall(pattern, text, re.M))


def share(counts):
    total = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    return total, (100.0 * counts["SLVT"] / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog or DEF, one level each")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block, counted into its parents")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share, in percent")
    options = parser.parse_args()

    blocks = {}
    for entry in options.block:
        name, path = entry.split("=", 1)
        blocks[name] = count_cells(path)

    rows = []
    for path in options.netlists:
        counts = count_cells(path)
        rows.append((path, counts))
        flat = collections.Counter(counts)
        copies = []
        for name, block_counts in blocks.items():
            instances = block_instances(path, name)
            if instances:
                for flavour, count in block_counts.items():
                    flat[flavour] += instances * count
                copies.append(f"{instances} x {name}")
        if copies:
            rows.append((f"{os.path.basename(path)} with {', '.join(copies)}", flat))

    width = max(len(name) for name, counts in rows)
    print(f"{'netlist':<{width}} {'cells':>8} {'lvt':>7} {'rvt':>8} {'slvt':>7} {'slvt %':>7}")
    worst_share = 0.0
    worst_name = ""
    failed = False
    for name, counts in rows:
        total, slvt_share = share(counts)
        print(f"{name:<{width}} {total:>8} {counts['LVT']:>7} {counts['RVT']:>8} {counts['SLVT']:>7} {slvt_share:>7.1f}")
        if total == 0:
            print(f"slvt_share: no standard cells in {name}")
            failed = True
        if slvt_share >= worst_share:
            worst_share, worst_name = slvt_share, name
        if slvt_share > options.slvt_max:
            failed = True

    verdict = "FAIL" if failed else "PASS"
    print(f"slvt_share: {verdict} (largest SLVT share {worst_share:.1f}% in {worst_name}, "
          f"limit {options.slvt_max:.0f}%, {len(rows)} netlists)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
