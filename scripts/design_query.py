#!/usr/bin/env python3
# ============================================================================
# design_query.py: prints fields of a design description
# ============================================================================

import glob
import json
import sys



def expand(patterns):
    paths = []
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)) or [pattern]:
            if path not in paths:
                paths.append(path)
    return paths


FIELDS = {
    "top":         lambda design: [design["top"]],
    "files":       lambda design: expand(design["files"]),
    "sdc":         lambda design: expand(design["flow"]["sdc"]),
    "bench-top":   lambda design: [design["bench"]["top"]],
    "bench-files": lambda design: expand(design["bench"]["files"]),
    "plusargs":    lambda design: design["bench"]["plusargs"],
    "period":      lambda design: [str(design["clocks"][0]["period_ns"])],
    "clocks":      lambda design: [clock["port"] for clock in design["clocks"]],
    "reset":       lambda design: [design["reset"]["port"], design["reset"]["active"]],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        sys.exit(f"usage: design_query.py DESIGN.json {{{'|'.join(FIELDS)}}}")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    for value in FIELDS[sys.argv[2]](design):
        print(value)


if __name__ == "__main__":
    main()
