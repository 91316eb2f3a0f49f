# ==============================================================================
# ir_sheet.py: IR drop map of one rail with its power and limit
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import ir_map  # noqa: E402


def run_power(report_path, log_path, layout):
    """Total power of the sign-off run and the run it was measured on."""
    with open(report_path) as handle:
        report = json.load(handle)
    power = report["checks"]["power"]

    # The run must have read the layout that is handed off
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if report["inputs"].get(layout) != digest:
        raise ValueError(f"{report_path} was not run on this {layout}")
    total_mw = power["figures"]["power_mw"]["value"]
    texts = [item["text"] for item in power["items"] if item["name"] == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", texts[0]) if texts else None
    if not match:
        raise ValueError(f"{report_path}: no total power item with its run")

    # The rail's own log must have been solved at that power
    with open(log_path) as handle:
        solved = re.search(r"Total power\s*:\s*(\S+)\s*W", handle.read())
    if not solved:
        raise ValueError(f"{log_path}: no total power line")
    solved_mw = float(solved.group(1)) * 1000.0
    if abs(solved_mw - total_mw) > 0.01 * total_mw:
        raise ValueError(f"{log_path} solved {solved_mw:.1f} mW, the run measured {total_mw:.1f} mW")
    return total_mw, match.group(1), match.group(2), match.group(3)


def main():
    parser = argparse.ArgumentParser(description="Draws a rail's IR drop with the power and the limit it is held to.")
    parser.add_argument("signoff_dir", help="folder of the level's whole sign-off run")
    parser.add_argument("limits", help="the level's locked limits")
    parser.add_argument("output")
    parser.add_argument("--layout", required=True, help="the GDS handed off, as the sign-off run names it")
    parser.add_argument("--macro-power", action="append", default=[],
                        help="sign-off file whose [power] macro_mw entries are named on the map")
    parser.add_argument("--design", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True)
    parser.add_argument("--vdd", type=float, required=True)
    arguments = parser.parse_args()

    voltages = os.path.join(arguments.signoff_dir, "ir", f"{arguments.net}.voltage.csv")
    try:
        total_mw, run, mode, corner = run_power(os.path.join(arguments.signoff_dir, "report.json"),
                                                os.path.join(arguments.signoff_dir, "ir", f"{arguments.net}.log"),
                                                arguments.layout)
        with open(arguments.limits, "rb") as handle:
            limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        macros = {}
        for path in arguments.macro_power:
            with open(path, "rb") as handle:
                macros.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
        points = ir_map.read_voltages(voltages)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"ir_sheet: FAIL {arguments.design} {arguments.net}: {error}")
        return 1

    span = max(np.ptp(points[:, 0]), np.ptp(points[:, 1]))
    pixel_um = max(1.08, span / 520)
    grid, worst_mv, worst_x, worst_y, extent = ir_map.drop_grid(points, arguments.nominal, pixel_um)
    worst_pct = worst_mv / 10.0 / arguments.vdd
    verdict = "within" if worst_pct <= limit_pct else "over"

    left, bottom, right, top = extent
    titles = [f"{arguments.design} {arguments.net}: worst drop {worst_mv:.2f} millivolt, "
              f"{worst_pct:.2f}% of {arguments.vdd:.2f} V",
              f"{verdict} its {limit_pct:.1f}% share of the limit ({worst_pct / limit_pct * 100:.0f}% of the share)",
              f"drawn at {total_mw:.1f} milliwatt, the peak workload {run}, mode {mode}, corner {corner}",
              f"at x {worst_x:.1f}, y {worst_y:.1f} micron (red cross), worst pin in each {pixel_um:.2f} micron square"]
    if macros:
        titles.append("each macro " + ", ".join(f"{name} {value}" for name, value in sorted(macros.items()))
                      + " milliwatt")
    footer = f"{len(points)} cell pins span {right - left:.1f} x {top - bottom:.1f} micron, grey where no pin lies"
    image = ir_map.draw_map(grid, worst_mv, (worst_x, worst_y), extent, pixel_um, titles, footer, 520)
    ir_map.write_png(arguments.output, image, ir_map.palette())
    print(f"ir_sheet: {arguments.design} {arguments.net} {worst_pct:.3f}% {verdict} {limit_pct}% at "
          f"{total_mw:.1f} mW ({run}), {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
