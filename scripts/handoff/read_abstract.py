# ==============================================================================
# read_abstract.py: block abstract read against its GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

# Metal layers of the kit's GDS: drawing, pin and label datatypes
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
BOUNDARY = (235, 0)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, macro_name):
    tokens = re.sub(r"#.*", "", open(path).read()).split()
    macro = {"size": None, "pins": {}, "obstructions": {}}
    position = 0
    found = False

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == macro_name:
            found = True
            position += 2
            break
        position += 1
    if not found:
        raise ValueError(f"{path} holds no MACRO {macro_name}")

    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == macro_name:
            return macro
        if word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word in ("PORT", "END"):
                    position += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                    pin["ports"].append((layer, tuple(float(value) for value in words[1:5])))
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            layer = None
            while tokens[position] != "END":
                words = statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            position += 1
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            statement()
        else:
            position += 1
    raise ValueError(f"{path}: MACRO {macro_name} has no END")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def read_gds(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(cell_name):
        raise ValueError(f"{path} holds no cell {cell_name}")
    cell = layout.cell(cell_name)
    dbu = layout.dbu

    boundary = layout.find_layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in cell.shapes(boundary).each()] if boundary is not None else []

    labels = {}
    pins = {}
    for name, number in METALS.items():
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is not None:
            pins[name] = db.Region(cell.shapes(pin_layer))
    return dbu, boxes, labels, pins


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def edges_touched(rect, width, height, tolerance):
    left, bottom, right, top = rect
    edges = []
    if abs(bottom) <= tolerance:
        edges.append("south")
    if abs(top - height) <= tolerance:
        edges.append("north")
    if abs(left) <= tolerance:
        edges.append("west")
    if abs(right - width) <= tolerance:
        edges.append("east")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Reads a block's LEF abstract against its GDS.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin-edge", required=True, choices=("south", "north", "west", "east"))
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers the abstract must close")
    parser.add_argument("--power-layer", required=True, help="layer of the power and ground pins")
    parser.add_argument("--report", help="file for the excerpt of what was read")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef, arguments.cell)
        dbu, boxes, labels, gds_pins = read_gds(arguments.gds, arguments.cell)
    except (OSError, ValueError, RuntimeError, IndexError) as error:
        print(f"lef_gds: FAIL cannot read: {error}")
        return 1

    errors = []
    tolerance = 0.0015

    # Outline
    width, height = macro["size"] or (0.0, 0.0)
    if len(boxes) != 1:
        errors.append(f"GDS has {len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, not 1")
        outline = None
    else:
        box = boxes[0]
        outline = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        expected = (0.0, 0.0, width, height)
        if any(abs(a - b) > tolerance for a, b in zip(outline, expected)):
            errors.append(f"outline: LEF SIZE {width} x {height} at the origin, GDS boundary {outline}")

    # Pin names
    lef_names = set(macro["pins"])
    gds_names = set(labels)
    for name in sorted(lef_names - gds_names):
        errors.append(f"pin {name} is in the LEF and has no label in the GDS")
    for name in sorted(gds_names - lef_names):
        errors.append(f"label {name} in the GDS is no pin of the LEF")

    # Pin layers and shapes
    signal_pins = 0
    edge_count = {}
    for name, pin in sorted(macro["pins"].items()):
        lef_layers = {layer for layer, _ in pin["ports"]}
        if not pin["ports"]:
            errors.append(f"pin {name} has no port shape in the LEF")
            continue
        for layer, position in labels.get(name, []):
            if layer not in lef_layers:
                errors.append(f"pin {name}: GDS label on {layer}, LEF ports on {sorted(lef_layers)}")
        for layer, rect in pin["ports"]:
            region = gds_pins.get(layer)
            box = db.Box(*(round(value / dbu) for value in rect))
            if region is None or not (db.Region(box) - region).is_empty():
                errors.append(f"pin {name}: LEF port {layer} {rect} is not covered by a GDS pin shape")

        if pin["use"] in ("POWER", "GROUND"):
            if arguments.power_layer not in lef_layers:
                errors.append(f"power pin {name} has no port on {arguments.power_layer}")
            continue

        # Signal pins sit on one edge
        signal_pins += 1
        for layer, rect in pin["ports"]:
            edges = edges_touched(rect, width, height, tolerance)
            for edge in edges or ["none"]:
                edge_count[edge] = edge_count.get(edge, 0) + 1
            if arguments.pin_edge not in edges:
                errors.append(f"pin {name}: {layer} {rect} is not on the {arguments.pin_edge} edge (on {edges or 'no edge'})")

    power_pins = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if not power_pins:
        errors.append("the LEF has no power or ground pin")

    # Obstructions
    obstructed = []
    for layer in arguments.obstructed:
        rects = macro["obstructions"].get(layer, [])
        covered = db.Region([db.Box(*(round(value / dbu) for value in rect)) for rect in rects])
        block = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
        if not (block - covered).is_empty():
            errors.append(f"layer {layer} is not obstructed over the whole outline")
        else:
            obstructed.append(layer)

    # Excerpt
    pin_layers = sorted({layer for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for layer, _ in pin["ports"]})
    power_layers = {name: sorted({layer for layer, _ in macro["pins"][name]["ports"]}) for name in power_pins}
    lines = [
        f"lef_gds: {arguments.cell}: LEF {arguments.lef}, GDS {arguments.gds}",
        f"  outline        LEF {width:.3f} x {height:.3f} um, GDS boundary {outline}",
        f"  pins           {len(lef_names)} in the LEF ({signal_pins} signal, {len(power_pins)} power), "
        f"{len(gds_names)} labelled in the GDS",
        f"  signal layers  {', '.join(pin_layers)}",
        f"  signal edges   " + ", ".join(f"{edge} {count}" for edge, count in sorted(edge_count.items())),
        f"  power pins     " + ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in power_layers.items()),
        f"  obstructed     {', '.join(obstructed) or 'none'} of {', '.join(arguments.obstructed)}",
    ]
    for error in errors[:40]:
        lines.append(f"  error: {error}")
    if len(errors) > 40:
        lines.append(f"  ... {len(errors) - 40} more errors")
    verdict = (f"lef_gds: PASS {arguments.cell}, {len(lef_names)} pins on the {arguments.pin_edge} edge and "
               f"{arguments.power_layer}" if not errors else f"lef_gds: FAIL {arguments.cell}, {len(errors)} errors")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
