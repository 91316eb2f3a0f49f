# ==============================================================================
# read_merged_gds.py: top GDS read for its merged blocks
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        children[name] = children.get(name, 0) + inst.size()
    return shapes, children


def placements(layout, top, name):
    """Instances of a cell anywhere below top, arrays counted out."""
    target = layout.cell(name).cell_index()
    counts = {top.cell_index(): 1}
    total = 0
    for cell_index in layout.each_cell_top_down():
        if cell_index not in counts:
            continue
        for inst in layout.cell(cell_index).each_inst():
            child = inst.cell_index
            number = counts[cell_index] * inst.size()
            if child == target:
                total += number
            counts[child] = counts.get(child, 0) + number
    return total


def main():
    parser = argparse.ArgumentParser(description="Reads a top GDS for its merged blocks and empty references.")
    parser.add_argument("top_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--count", type=int, required=True, help="placements of the block in the top")
    parser.add_argument("--black-box", default="",
                        help="pattern of cells that are empty in the kit and may stay so, with their count")
    parser.add_argument("--black-box-count", type=int, default=0)
    parser.add_argument("--report", help="file for the excerpt of what was read")
    arguments = parser.parse_args()

    try:
        top_layout = db.Layout()
        top_layout.read(arguments.top_gds)
        block_layout = db.Layout()
        block_layout.read(arguments.block_gds)
    except RuntimeError as error:
        print(f"merged_gds: FAIL cannot read: {error}")
        return 1

    errors = []
    top_cells = [cell.name for cell in top_layout.top_cells()]
    if top_cells != [arguments.top]:
        errors.append(f"top cells are {top_cells}, not [{arguments.top}]")
    if not top_layout.has_cell(arguments.top) or not block_layout.has_cell(arguments.block):
        print(f"merged_gds: FAIL no cell {arguments.top} in {arguments.top_gds} or {arguments.block} in "
              f"{arguments.block_gds}")
        return 1
    top = top_layout.cell(arguments.top)
    block = block_layout.cell(arguments.block)

    # Placements of the block
    engines = placements(top_layout, top, arguments.block) if top_layout.has_cell(arguments.block) else 0
    if engines != arguments.count:
        errors.append(f"{engines} placements of {arguments.block}, not {arguments.count}")

    # Every cell of the block, with the same contents
    block_cells = [block.cell_index()] + sorted(block.called_cells())
    compared = 0
    differing = 0
    for index in block_cells:
        source = block_layout.cell(index)
        if not top_layout.has_cell(source.name):
            errors.append(f"cell {source.name} of {arguments.block} is missing from the top")
            continue
        compared += 1
        if cell_contents(block_layout, source) != cell_contents(top_layout, top_layout.cell(source.name)):
            differing += 1
            if differing <= 10:
                errors.append(f"cell {source.name} differs from the block's own GDS")
    if differing > 10:
        errors.append(f"... {differing - 10} more cells differ")

    # Empty references anywhere below the top
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    called = set(top.called_cells())
    black_boxes = {}
    empty = []
    for index in called:
        cell = top_layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                black_boxes[cell.name] = placements(top_layout, top, cell.name)
            else:
                empty.append(cell.name)
    for name in sorted(empty)[:20]:
        errors.append(f"cell {name} is referenced and empty")
    if len(empty) > 20:
        errors.append(f"... {len(empty) - 20} more empty cells are referenced")
    boxed = sum(black_boxes.values())
    if boxed != arguments.black_box_count:
        errors.append(f"{boxed} placements of empty kit cells ({arguments.black_box}), not {arguments.black_box_count}")

    lines = [
        f"merged_gds: {arguments.top}: GDS {arguments.top_gds}, block {arguments.block_gds}",
        f"  cells          {top_layout.cells()} in the top GDS, {len(called)} referenced below {arguments.top}",
        f"  block          {engines} placements of {arguments.block}, {compared} of its {len(block_cells)} cells "
        f"found, {differing} differ",
        f"  empty          {len(empty)} referenced cells empty outside the kit's black boxes",
        f"  black boxes    " + (", ".join(f"{name} x{count}" for name, count in sorted(black_boxes.items()))
                                or "none") + f", {boxed} in all",
    ]
    lines += [f"  error: {error}" for error in errors]
    if errors:
        lines.append(f"merged_gds: FAIL {arguments.top}, {len(errors)} errors")
    else:
        lines.append(f"merged_gds: PASS {arguments.top}, {engines} x {arguments.block} merged, no empty reference "
                     f"but {boxed} kit black boxes")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
