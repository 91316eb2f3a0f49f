# ==============================================================================
# empty_cell.py: GDS copy with one cell emptied, for the reading checks
# ==============================================================================

import sys

import klayout.db as db

gds_in, gds_out, cell_name = sys.argv[1:4]

layout = db.Layout()
layout.read(gds_in)
if not layout.has_cell(cell_name) or layout.cell(cell_name).is_empty():
    sys.exit(f"empty_cell: {gds_in} has no cell {cell_name} with contents")
layout.cell(cell_name).clear()
layout.write(gds_out)
print(f"empty_cell: {cell_name} emptied in {gds_out}")
