#!/usr/bin/env python3
"""Check that a top's GDS holds a hardened block's layout, as the block's own GDS has it, in every instance.

Run with the Python that has the klayout module. Checks, each printed as a
line that ends in PASS or FAIL:
* the top's GDS has the one top cell --top;
* the block's cell is placed --instances times in it;
* the block's cell draws the same geometry and labels on each layer and has
  the same instances (cell, transformation, array size) as the top cell of
  the block's own GDS;
* each cell below it draws the same geometry and labels on each layer as the
  cell of that name in the block's GDS. Shapes held twice with the same
  geometry are told in a note.
* no cell of the top's GDS is empty, but those matching --allow-empty.

Exits 1 on any FAIL.
"""

import argparse
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_keys(layout, cell):
    """{(layer, datatype): layer index} of the layers with shapes in the cell."""
    keys = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = index
    return keys


def texts(shapes):
    """The set of (text, position) of the shapes' labels."""
    found = set()
    for shape in shapes.each(db.Shapes.STexts):
        found.add((shape.text_string, str(shape.text_trans)))
    return found


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    """(equal, duplicated): the cells draw the same merged shapes and labels on
    every layer; duplicated where the first holds more shapes for them."""
    keys_a = layer_keys(layout_a, cell_a)
    keys_b = layer_keys(layout_b, cell_b)
    if set(keys_a) != set(keys_b):
        return False, False
    duplicated = False
    for key, index_a in keys_a.items():
        shapes_a = cell_a.shapes(index_a)
        shapes_b = cell_b.shapes(keys_b[key])
        if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
            return False, False
        if texts(shapes_a) != texts(shapes_b):
            return False, False
        duplicated = duplicated or shapes_a.size() > shapes_b.size()
    return True, duplicated


def instances(layout, cell):
    """Sorted (cell name, transformation, array size) of the cell's instances."""
    return sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size())
                  for inst in cell.each_inst())


def below(layout, cell):
    """Names of every cell under the cell."""
    return sorted(layout.cell(index).name for index in cell.called_cells())


def check_top(top, name):
    names = [cell.name for cell in top.top_cells()]
    verdict = "PASS" if names == [name] else "FAIL"
    return f"top cells {' '.join(names)}, expected {name} {verdict}"


def check_placed(top, top_name, block_name, expected):
    top_cell = top.cell(top_name)
    count = 0
    if top_cell is not None:
        count = sum(1 for inst in top_cell.each_inst()
                    if top.cell(inst.cell_index).name == block_name)
    verdict = "PASS" if count == expected else "FAIL"
    return f"{block_name} placed {count} times in {top_name}, expected {expected} {verdict}"


def check_block(top, block, block_name):
    merged = top.cell(block_name)
    if merged is None:
        return [f"{block_name}: no such cell in the top's GDS FAIL"]
    own = block.top_cells()[0]
    lines = []
    same_shapes, _ = same_geometry(top, merged, block, own)
    lines.append(f"{block_name}: own shapes on {len(layer_keys(block, own))} layers "
                 f"{'equal' if same_shapes else 'differ'} "
                 f"{'PASS' if same_shapes and layer_keys(block, own) else 'FAIL'}")
    merged_insts = instances(top, merged)
    same_insts = merged_insts == instances(block, own)
    lines.append(f"{block_name}: instances {len(merged_insts)}, {'equal' if same_insts else 'differ'} "
                 f"{'PASS' if same_insts and merged_insts else 'FAIL'}")
    names = below(block, own)
    differ = []
    doubled = []
    for name in names:
        equal, duplicated = (False, False)
        if top.cell(name) is not None:
            equal, duplicated = same_geometry(top, top.cell(name), block, block.cell(name))
        if not equal:
            differ.append(name)
        elif duplicated:
            doubled.append(name)
    verdict = "PASS" if names and not differ else "FAIL"
    lines.append(f"{block_name}: cells below {len(names)}, differing {len(differ)}"
                 f"{' (' + ' '.join(differ[:5]) + ')' if differ else ''} {verdict}")
    if doubled:
        print(f"check_gds_merge: note: {len(doubled)} cells below {block_name} hold their shapes more than once "
              f"in the top's GDS, with the same geometry (first {' '.join(doubled[:3])})")
    return lines


def check_empty(top, allowed):
    pattern = re.compile(allowed) if allowed else None
    empty = sorted(cell.name for cell in top.each_cell() if cell.bbox().empty())
    barred = [name for name in empty if pattern is None or not pattern.fullmatch(name)]
    verdict = "PASS" if not barred else "FAIL"
    shown = " ".join(barred[:5]) if barred else " ".join(empty)
    return f"empty cells {len(empty)} ({shown or 'none'}), not allowed {len(barred)} {verdict}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the top's GDS")
    parser.add_argument("--top", required=True, help="the top cell's name")
    parser.add_argument("--block", required=True, help="the block's own GDS")
    parser.add_argument("--block-cell", required=True, help="the block's cell name")
    parser.add_argument("--instances", type=int, required=True, help="instances of the block in the top")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")
    args = parser.parse_args()

    top = read(args.gds)
    block = read(args.block)
    lines = [check_top(top, args.top), check_placed(top, args.top, args.block_cell, args.instances)]
    lines.extend(check_block(top, block, args.block_cell))
    lines.append(check_empty(top, args.allow_empty))
    for line in lines:
        print(f"check_gds_merge: {line}")
    return 1 if any(line.endswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
