# ==============================================================================
# read_timing_model.py: block Liberty read against its netlist
# ==============================================================================

import argparse
import re
import sys


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value_end = position + 2
            while value_end < len(tokens) and tokens[value_end] not in (";", "}") and \
                    not (value_end > position + 2 and tokens[value_end + 1:value_end + 2] == [":"]):
                value_end += 1
            value = " ".join(tokens[position + 2:value_end]).strip('"')
            stack[-1].attributes[name] = value
            position = value_end
        elif following == "(":
            close = tokens.index(")", position + 2)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                # A complex attribute, such as a table's values
                stack[-1].attributes[name] = arguments
                position = close + 1
        else:
            raise ValueError(f"{path}: cannot read near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_ports(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.arguments[:1] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {library.arguments} has {len(cells)} cells named {cell_name}")
    cell = cells[0]
    widths = {}
    for bus_type in library.children("type"):
        attributes = bus_type.attributes
        if "bit_width" in attributes:
            widths[bus_type.arguments[0]] = int(attributes["bit_width"])

    bits = {}
    buses = {}

    def add_pin(pin, inherited_direction):
        name = pin.arguments[0]
        bits[name] = {
            "direction": pin.attributes.get("direction", inherited_direction),
            "clock": pin.attributes.get("clock") == "true",
            "arcs": [(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
                     for timing in pin.children("timing")],
            "delays": {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational")):
                       table_mean(timing, ("cell_rise", "cell_fall"))
                       for timing in pin.children("timing")},
        }

    for pin in cell.children("pin"):
        add_pin(pin, None)
    for bus in cell.children("bus"):
        name = bus.arguments[0]
        bus_type = bus.attributes.get("bus_type")
        buses[name] = {"direction": bus.attributes.get("direction"), "width": widths.get(bus_type)}
        for pin in bus.children("pin"):
            add_pin(pin, bus.attributes.get("direction"))
    return bits, buses


def table_mean(timing, kinds):
    """Mean of every entry of the named delay tables of one arc, or None."""
    values = []
    for table in timing.groups:
        if table.kind not in kinds:
            continue
        rows = table.attributes.get("values")
        if not isinstance(rows, list):
            raise ValueError(f"a {table.kind} table without values")
        for row in rows:
            values.extend(float(value) for value in row.split(",") if value.strip())
    return sum(values) / len(values) if values else None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path, module_name):
    text = open(path).read()
    text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    match = re.search(rf"\bmodule\s+{re.escape(module_name)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path} holds no module {module_name}")
    body = match.group(1)
    ports = {}
    for direction, bus_range, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]+);",
                                                  body):
        width = 1
        if bus_range:
            high, low = (int(value) for value in re.findall(r"\d+", bus_range))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = {"direction": direction, "width": width, "bus": bool(bus_range)}

    # Drivers of every net, for outputs that a tie cell holds through buffers
    drivers = {}
    for cell, pins in re.findall(r"\b(\w+)\s+\\?\S+\s*\((\s*\..*?)\);", body, flags=re.S):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        for pin in ("Y", "H", "L"):
            if pin in connections:
                drivers[connections[pin]] = (cell, connections.get("A"))
    for target, source in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body):
        drivers[target.strip()] = ("assign", source.strip())
    return ports, drivers


def tied_value(net, drivers):
    for _ in range(16):
        if re.fullmatch(r"1'b[01]", net or ""):
            return net[-1]
        cell, source = drivers.get(net, (None, None))
        if cell is None:
            return None
        if cell.startswith("TIEHI"):
            return "1"
        if cell.startswith("TIELO"):
            return "0"
        if not (cell == "assign" or cell.startswith(("BUF", "HB"))):
            return None
        net = source
    return None


def case_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            ports.update(match.group(1).split())
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_corner(path, cell_name, clock, ports, drivers, constant_inputs):
    library = read_liberty(path)
    bits, buses = liberty_ports(library, cell_name)
    errors = []
    counts = {"setup": 0, "hold": 0, "clock_to_output": 0, "tied": 0, "cased": 0}

    expected_bits = {}
    for name, port in ports.items():
        if port["bus"]:
            bus = buses.get(name)
            if bus is None:
                errors.append(f"bus {name} ({port['width']} bits) has no bus group")
            else:
                if bus["width"] != port["width"]:
                    errors.append(f"bus {name}: {bus['width']} bits in the Liberty, {port['width']} in the netlist")
                if bus["direction"] != port["direction"]:
                    errors.append(f"bus {name}: {bus['direction']} in the Liberty, {port['direction']} in the netlist")
            for index in range(port["width"]):
                expected_bits[f"{name}[{index}]"] = (port["direction"], name)
        else:
            expected_bits[name] = (port["direction"], name)

    for name in sorted(set(bits) - set(expected_bits)):
        errors.append(f"pin {name} is in the Liberty and not in the netlist")
    for name, (direction, port) in sorted(expected_bits.items()):
        pin = bits.get(name)
        if pin is None:
            errors.append(f"port {name} has no Liberty pin")
            continue
        if pin["direction"] != direction:
            errors.append(f"pin {name}: {pin['direction']} in the Liberty, {direction} in the netlist")
        arcs = {(related, kind) for related, kind in pin["arcs"] if related == clock}
        if name == clock:
            if not pin["clock"]:
                errors.append(f"clock {name} is not marked as a clock")
            continue
        if direction == "input":
            if port in constant_inputs:
                counts["cased"] += 1
                continue
            has_setup = any(kind.startswith("setup") for _, kind in arcs)
            has_hold = any(kind.startswith("hold") for _, kind in arcs)
            counts["setup"] += has_setup
            counts["hold"] += has_hold
            if not (has_setup and has_hold):
                errors.append(f"input {name} lacks a {'setup' if not has_setup else 'hold'} arc to {clock}")
        elif direction == "output":
            if any(kind in ("rising_edge", "falling_edge") for _, kind in arcs):
                counts["clock_to_output"] += 1
            elif tied_value(name, drivers) is not None:
                counts["tied"] += 1
            else:
                errors.append(f"output {name} has no arc from {clock} and no tie cell behind it")
    return bits, buses, counts, errors


def clock_to_output_delays(bits, clock):
    """Mean clock-to-output delay of each output bit's arc from the clock."""
    delays = {}
    for name, pin in bits.items():
        if pin["direction"] != "output":
            continue
        for (related, kind), mean in pin["delays"].items():
            if related == clock and kind in ("rising_edge", "falling_edge") and mean is not None:
                delays[(name, kind)] = mean
    return delays


def check_corner_order(paths, corner_delays):
    """Each clock-to-output arc must be faster at each later corner.

    A view written with several corners loaded can carry the slow corner's
    delays under the fast corner's name, which hides hold misses at the top.
    """
    lines = []
    errors = []
    shared = set.intersection(*(set(delays) for delays in corner_delays))
    if not shared:
        return lines, ["no clock-to-output arc is present at every corner"]
    for earlier, later in zip(range(len(paths)), range(1, len(paths))):
        slower = corner_delays[earlier]
        faster = corner_delays[later]
        ratios = sorted(faster[arc] / slower[arc] for arc in shared if slower[arc] > 0)
        misses = sorted(arc for arc in shared if not faster[arc] < slower[arc])
        lines.append(f"  corner order   {paths[later]} against {paths[earlier]}: {len(shared)} clock-to-output arcs, "
                     f"delay ratio {ratios[0]:.3f} to {ratios[-1]:.3f}, {len(misses)} not faster")
        for name, kind in misses[:5]:
            errors.append(f"{name} ({kind}) is {faster[(name, kind)]:.2f} at {paths[later]}, "
                          f"not below {slower[(name, kind)]:.2f} at {paths[earlier]}")
        if len(misses) > 5:
            errors.append(f"... {len(misses) - 5} more arcs not faster")
    return lines, errors


def main():
    parser = argparse.ArgumentParser(description="Reads a block's Liberty timing models against its netlist.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="one timing model a corner")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--case-sdc", help="constraints the models were written with; ports held by case analysis need no arc")
    parser.add_argument("--report", help="file for the excerpt of what was read")
    parser.add_argument("--slowest-first", action="store_true",
                        help="the models are given from the slowest corner to the fastest, and every "
                             "clock-to-output arc must be faster at each later one")
    arguments = parser.parse_args()

    lines = [f"liberty: {arguments.cell}: netlist {arguments.netlist}"]
    failed = False
    try:
        ports, drivers = read_netlist(arguments.netlist, arguments.cell)
        constant_inputs = case_ports(arguments.case_sdc) if arguments.case_sdc else set()
    except (OSError, ValueError) as error:
        print(f"liberty: FAIL cannot read: {error}")
        return 1
    if not ports:
        print(f"liberty: FAIL {arguments.netlist}: module {arguments.cell} has no ports")
        return 1
    width = sum(port["width"] for port in ports.values())
    lines.append(f"  netlist        {len(ports)} ports, {width} bits, "
                 f"{sum(port['bus'] for port in ports.values())} buses")
    if constant_inputs:
        lines.append(f"  case analysis  {', '.join(sorted(constant_inputs))} (no arcs expected)")

    corner_delays = []
    for path in arguments.liberty:
        try:
            bits, buses, counts, errors = check_corner(path, arguments.cell, arguments.clock, ports, drivers,
                                                       constant_inputs)
        except (OSError, ValueError, IndexError) as error:
            lines.append(f"  {path}: cannot read: {error}")
            failed = True
            continue
        corner_delays.append(clock_to_output_delays(bits, arguments.clock))
        lines.append(f"  {path}: {len(bits)} pins, {len(buses)} buses, {counts['setup']} setup and "
                     f"{counts['hold']} hold arcs, {counts['clock_to_output']} clock-to-output arcs, "
                     f"{counts['tied']} tied outputs, {counts['cased']} cased inputs, {len(errors)} errors")
        for error in errors[:20]:
            lines.append(f"    error: {error}")
        if len(errors) > 20:
            lines.append(f"    ... {len(errors) - 20} more errors")
        failed |= bool(errors)

    if arguments.slowest_first:
        if len(arguments.liberty) < 2 or len(corner_delays) != len(arguments.liberty):
            lines.append("  corner order   cannot be judged: fewer than two models were read")
            failed = True
        else:
            order_lines, order_errors = check_corner_order(arguments.liberty, corner_delays)
            lines.extend(order_lines)
            lines.extend(f"    error: {error}" for error in order_errors)
            failed |= bool(order_errors)

    if failed:
        lines.append(f"liberty: FAIL {arguments.cell}")
    else:
        lines.append(f"liberty: PASS {arguments.cell}, {len(arguments.liberty)} corners, {width} port bits")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
