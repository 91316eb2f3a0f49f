# ==============================================================================
# engine_abstract.py: engine abstract with obstructions held to its outline
# ==============================================================================

import re
import sys

import klayout.db as db

lef_in, gds_in, lef_out = sys.argv[1:4]
engine_name = "lvd_engine"

# The engine's abstract closes each layer over a box 23 nm larger than the
# outline, across the whole edge, which leaves no way into the pins on that
# edge. Its obstructions are cut back to the outline here, and the few shapes
# that truly pass the outline (via stacks on the edge rails) are added back
# as they are, so that the router keeps its own spacing to them.
gds_layers = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55,
}

text = open(lef_in).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))

# ------------------------------------------------------------------------------
# Shapes past the outline
# ------------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_in)
top = layout.cell(engine_name)
dbu = layout.dbu
outline = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
outside = {}
for name, number in gds_layers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = (db.Region(top.begin_shapes_rec(index)).merged() - outline).merged()
    outside[name] = [shape.bbox() for shape in shapes.each()]

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
start = text.index("  OBS", text.index(f"MACRO {engine_name}"))
end = text.index("  END", start)
lines = []
layer = None
for line in text[start:end].splitlines()[1:]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        if layer in outside:
            lines += [f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} ;"
                      for box in outside.pop(layer)]
        layer = words[1]
        lines.append(line)
    elif words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        if x1 > x0 and y1 > y0:
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    else:
        lines.append(line)
if layer in outside:
    lines += [f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} ;"
              for box in outside.pop(layer)]
for name, boxes in outside.items():
    if boxes:
        lines.append(f"    LAYER {name} ;")
        lines += [f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} ;"
                  for box in boxes]

result = text[:start] + "  OBS\n" + "\n".join(lines) + "\n" + text[end:]
with open(lef_out, "w") as output:
    output.write(result)
added = sum(1 for line in lines if line.strip().startswith("RECT"))
print(f"wrote {lef_out}: {added} obstruction boxes, outline {width} x {height} um")
