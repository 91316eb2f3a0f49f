# ==============================================================================
# stream_gds.py: engine GDS from the final DEF and cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design_name = "lvd_engine"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# Technology and abstracts
# ------------------------------------------------------------------------------
# The technology's LEF list is relative to the DEF's folder, so every LEF is
# named here with its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeregfile_32x46.lef",
        "fakeram7_256x32.lef",
    )
]

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The cells that the DEF reader drew from LEF are emptied and filled again
# from the kit's GDS. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The SRAM macros have no layout in the kit and stay empty.
black_boxes = re.compile(r"fake(ram|regfile).*")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

# Without time stamps, the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"wrote {gds_file}: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
