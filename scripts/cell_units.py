#!/usr/bin/env python3
# ============================================================================
# cell_units.py: cells of a flat netlist by unit and class
# ============================================================================

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Cell classes and layout additions
# ----------------------------------------------------------------------------
CLASSES = ["flops", "clock gates", "buffers", "logic", "taps and fill"]

CLASS_PATTERNS = [
    ("taps and fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|INV|HB\d)")),
]

# Cells that the layout flow inserts carry its own names instead of a unit's
ADDED_GROUPS = [
    ("clock trees", re.compile(r"^(clkbuf_|clkload|delaybuf)")),
    ("scan enable tree", re.compile(r"^scan_en_(leaf|trunk)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(load_slew|rebuffer|max_length|max_cap|wire|split)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_|WELLTAP|ENDCAP)")),
    ("fill and decaps", re.compile(r"^FILLER_")),
]

SHARED = "shared"

SPACE = re.compile(r"\s*")

TOKEN = re.compile(r"""
      \\(?P<escaped>\S+)
    | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)


def fail(message):
    sys.exit(f"cell_units: {message}")


# ----------------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    masters[macro] = {"pins": {}, "block": False}
                elif macro and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    masters[macro]["block"] = True
                elif macro and fields[0] == "PIN":
                    pin = fields[1].split("[")[0]
                elif macro and pin and fields[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == macro:
                        macro = None
                    elif pin and fields[1].split("[")[0] == pin:
                        pin = None
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = SPACE.match(text, 0).end()
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the netlist at {text[position:position + 40]!r}")
        if match.group("escaped") is not None:
            tokens.append(("name", match.group("escaped")))
        elif match.group("word") is not None:
            tokens.append(("name", match.group("word")))
        elif match.group("number") is not None:
            tokens.append(("number", match.group("number")))
        else:
            tokens.append(("symbol", match.group("symbol")))
        position = SPACE.match(text, match.end()).end()
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("symbol", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule"):
            if current:
                fail("statement cut off by endmodule")
            yield [token]
        else:
            current.append(token)
    if current:
        fail("netlist ends inside a statement")


class Netlist:
    def __init__(self):
        self.widths = {}
        self.instances = []


def parse_range(tokens, index):
    """Reads [msb:lsb] at index; returns (msb, lsb, next index)."""
    if tokens[index] != ("symbol", "[") or tokens[index + 2] != ("symbol", ":"):
        fail("malformed range")
    return int(tokens[index + 1][1]), int(tokens[index + 3][1]), index + 5


def expand(netlist, tokens):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if (kind, value) in (("symbol", "{"), ("symbol", "}"), ("symbol", ",")):
            index += 1
        elif kind == "number":
            bits.append(None)
            index += 1
        elif kind == "name":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if following == ("symbol", "[") and tokens[index + 3] == ("symbol", "]"):
                bits.append(f"{value}[{tokens[index + 2][1]}]")
                index += 4
            elif following == ("symbol", "["):
                msb, lsb, index = parse_range(tokens, index + 1)
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
            elif value in netlist.widths:
                msb, lsb = netlist.widths[value]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 1
            else:
                bits.append(value)
                index += 1
        else:
            fail(f"unexpected {value!r} in a connection")
    return bits


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    netlist = Netlist()
    inside = False
    found = False
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            inside = statement[1][1] == top
            found = found or inside
            continue
        if head == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout", "wire"):
            index = 1
            span = None
            if statement[index] == ("symbol", "["):
                msb, lsb, index = parse_range(statement, index)
                span = (msb, lsb)
            for kind, value in statement[index:]:
                if kind != "name":
                    continue
                if span:
                    netlist.widths[value] = span
        elif head == "assign":
            split = statement.index(("symbol", "="))
            netlist.instances.append({
                "name": None, "master": "assign",
                "pins": [("output", expand(netlist, statement[1:split])),
                         ("input", expand(netlist, statement[split + 1:]))],
            })
        else:
            netlist.instances.append(read_instance(netlist, statement))
    if not found:
        fail(f"module {top} not found in {path}")
    return netlist


def read_instance(netlist, statement):
    master = statement[0][1]
    index = 1
    if statement[index] == ("symbol", "#"):
        depth = 0
        while True:
            index += 1
            if statement[index] == ("symbol", "("):
                depth += 1
            elif statement[index] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    if statement[index][0] != "name" or statement[index + 1] != ("symbol", "("):
        fail(f"cannot read the instance statement of {master}")
    name = statement[index][1]
    body = statement[index + 2:-1]
    pins = []
    position = 0
    while position < len(body):
        if body[position] == ("symbol", ","):
            position += 1
            continue
        if body[position] != ("symbol", ".") or body[position + 2] != ("symbol", "("):
            fail(f"{name}: connections must be by name")
        pin = body[position + 1][1]
        depth = 1
        end = position + 3
        while depth:
            if body[end] == ("symbol", "("):
                depth += 1
            elif body[end] == ("symbol", ")"):
                depth -= 1
            end += 1
        pins.append((pin, expand(netlist, body[position + 3:end - 1])))
        position = end
    return {"name": name, "master": master, "pins": pins}


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def cell_class(master):
    for label, pattern in CLASS_PATTERNS:
        if pattern.match(master):
            return label
    return "logic"


def added_group(name):
    for label, pattern in ADDED_GROUPS:
        if pattern.match(name):
            return label
    return None


def attribute(netlist, masters):
    cells = []
    drivers = {}
    sinks = collections.defaultdict(list)
    for instance in netlist.instances:
        if instance["master"] == "assign":
            continue
        master = masters.get(instance["master"])
        if master is None:
            fail(f"no LEF view of {instance['master']} ({instance['name']})")
        cell = {
            "name": instance["name"],
            "master": instance["master"],
            "block": master["block"],
            "class": cell_class(instance["master"]),
            "group": added_group(instance["name"]),
            "unit": instance["name"].split(".")[0] if "." in instance["name"] else None,
            "inputs": [],
            "outputs": [],
        }
        for pin, bits in instance["pins"]:
            direction = master["pins"].get(pin)
            if direction is None:
                fail(f"{instance['master']} has no pin {pin} ({instance['name']})")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    cell["outputs"].append(bit)
                    drivers[bit] = len(cells)
                else:
                    cell["inputs"].append(bit)
                    sinks[bit].append(len(cells))
        cells.append(cell)

    # Assigned nets join their driver to their sinks
    aliases = {}
    for instance in netlist.instances:
        if instance["master"] == "assign":
            for target, source in zip(instance["pins"][0][1], instance["pins"][1][1]):
                if target and source:
                    aliases[target] = source

    def root(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        return bit

    for target in aliases:
        source = root(target)
        for index in sinks.pop(target, []):
            sinks[source].append(index)

    # Synthesis names flops and clock gates after their unit but leaves most
    # logic unnamed. Such a cell goes to the one unit whose named cells it
    # feeds, else to the one that feeds it, through other unnamed cells and
    # inserted buffers.
    def anchor(index):
        cell = cells[index]
        if cell["block"]:
            return "block"
        if cell["unit"] is not None:
            return "unit"
        if cell["class"] in ("flops", "clock gates") and cell["group"] is None:
            return "stop"
        return "through"

    def reach(index, forward, memo):
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo and not expanded:
                continue
            neighbours = []
            if forward:
                for bit in cells[current]["outputs"]:
                    neighbours.extend(sinks.get(bit, []))
            else:
                for bit in cells[current]["inputs"]:
                    source = drivers.get(root(bit))
                    if source is not None:
                        neighbours.append(source)
            if not expanded:
                memo[current] = set()
                stack.append((current, True))
                for neighbour in neighbours:
                    if anchor(neighbour) == "through" and neighbour not in memo:
                        stack.append((neighbour, False))
                continue
            units = set()
            for neighbour in neighbours:
                kind = anchor(neighbour)
                if kind == "unit":
                    units.add(cells[neighbour]["unit"])
                elif kind == "through":
                    units |= memo.get(neighbour, set())
            memo[current] = units
        return memo[index]

    forward_memo = {}
    backward_memo = {}
    for index, cell in enumerate(cells):
        if cell["block"] or cell["unit"] is not None or cell["group"] is not None:
            continue
        ahead = reach(index, True, forward_memo)
        behind = reach(index, False, backward_memo)
        if len(ahead) == 1:
            cell["owner"] = next(iter(ahead))
        elif len(behind) == 1:
            cell["owner"] = next(iter(behind))
        elif len(ahead & behind) == 1:
            cell["owner"] = next(iter(ahead & behind))
        else:
            cell["owner"] = SHARED
    return cells


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(cells, unit_order, caption):
    counts = collections.defaultdict(collections.Counter)
    inferred = collections.Counter()
    blocks = collections.Counter()
    for cell in cells:
        if cell["block"]:
            blocks[cell["master"]] += 1
            continue
        row = cell["group"] or cell["unit"] or cell["owner"]
        counts[row][cell["class"]] += 1
        if "owner" in cell:
            inferred[row] += 1

    groups = [label for label, _ in ADDED_GROUPS if label in counts]
    units = [unit for unit in unit_order if unit in counts]
    units += sorted(row for row in counts if row not in units + groups + [SHARED])
    rows = units + ([SHARED] if SHARED in counts else []) + groups
    columns = [label for label in CLASSES if any(counts[row][label] for row in rows)]

    def figures(label_counts, label_inferred):
        return ([f"{label_counts[label]:,}" for label in columns]
                + [f"{sum(label_counts.values()):,}", f"{label_inferred:,}"])

    grand = sum(counts.values(), collections.Counter())
    header = ["Unit"] + [label.capitalize() for label in columns] + ["Total", "Unnamed"]
    body = [[f"``{row}``" if row in units else row] + figures(counts[row], inferred[row]) for row in rows]
    footer = ["total"] + figures(grand, sum(inferred.values()))

    widths = [max(len(line[column]) for line in [header] + body + [footer]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(values):
        text = [values[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
        return "   " + "  ".join(text)

    out = [f".. table:: {caption}", "", rule, line(header), rule]
    out += [line(values) for values in body]
    out += [line(footer), rule]
    note = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
    return "\n".join(out) + "\n", note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--top", required=True, help="module to count")
    parser.add_argument("--lef", action="append", required=True, help="LEF of every cell and block used")
    parser.add_argument("--unit", action="append", default=[], help="unit, in the order of the table")
    parser.add_argument("--caption", required=True)
    parser.add_argument("--output", help="file for the table, standard output otherwise")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    netlist = read_netlist(options.netlist, options.top)
    cells = attribute(netlist, masters)
    if not cells:
        fail(f"no cells in {options.top}")
    text, blocks = table(cells, options.unit, options.caption)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"cell_units: {options.netlist}: {len(cells):,} instances, blocks not counted: {blocks or 'none'}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
