#!/usr/bin/env python3
# ============================================================================
# drop_ports.py: turns output ports of a netlist into wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: module {top} not found")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    missing = sorted(set(ports) - set(names))
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    new_header = f"module {top} ({', '.join(kept)});"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    with open(options.output, "w") as handle:
        handle.write(drop_ports(text, options.top, options.port))


if __name__ == "__main__":
    main()
