#!/usr/bin/env python3
# ==============================================================================
# handoff_gds_check.py : hand-off GDS of tile and top against their abstracts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

SRAM = "fakeram7_128x64"


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not found:
        raise SystemExit(f"FAIL {path}: no SIZE of {macro}")
    return float(found.group(1)), float(found.group(2))


def cell_content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        items = sorted({str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path()
                            else shape.text if shape.is_text() else shape)
                        for shape in cell.shapes(layer).each()})
        if items:
            shapes[str(layout.get_info(layer))] = items
    instances = sorted({f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                        f"{instance.na} {instance.nb} {instance.a} {instance.b}"
                        for instance in cell.each_inst()})
    return shapes, instances


# Every cell below the tile, by name, with its own shapes by layer and its
# instances. Shapes are compared as sets, because the merge leaves each
# standard cell that both levels use with its shapes twice in the top.
def compare_trees(layout_a, top_a, layout_b, top_b):
    differences = []
    names_a = {layout_a.cell(index).name for index in top_a.called_cells()} | {top_a.name}
    names_b = {layout_b.cell(index).name for index in top_b.called_cells()} | {top_b.name}
    for name in sorted(names_a ^ names_b):
        differences.append(f"cell {name} only in {'the top' if name in names_a else 'the tile'}")
    for name in sorted(names_a & names_b):
        shapes_a, instances_a = cell_content(layout_a, layout_a.cell(name))
        shapes_b, instances_b = cell_content(layout_b, layout_b.cell(name))
        for layer in sorted(set(shapes_a) | set(shapes_b)):
            if shapes_a.get(layer) != shapes_b.get(layer):
                differences.append(f"{name}: shapes on {layer} differ "
                                   f"({len(shapes_a.get(layer, []))} against {len(shapes_b.get(layer, []))})")
        if instances_a != instances_b:
            differences.append(f"{name}: instances differ ({len(instances_a)} against {len(instances_b)})")
    return differences


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def instances_of(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return 0
    return sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()
               for _ in range(instance.size()))


def fill_cells(layout, top):
    names = {cell.name for cell in layout.each_cell() if cell.name.startswith("FILLER")}
    return sum(instances_of(layout, top, name) for name in names)


def check_outline(problems, label, layout, top, size):
    box = top.dbbox()
    width, height = size
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or \
       abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        problems.append(f"{label}: outline {box} is not the abstract's 0 0 {width} {height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--srams", type=int, default=8)
    arguments = parser.parse_args()
    problems = []

    # tile
    tile = read(arguments.tile_gds)
    tile_tops = [cell.name for cell in tile.top_cells()]
    if tile_tops != ["lcor_tile"]:
        raise SystemExit(f"FAIL {arguments.tile_gds}: top cells {tile_tops}")
    tile_top = tile.top_cell()
    check_outline(problems, "tile", tile, tile_top, lef_size(arguments.tile_lef, "lcor_tile"))
    tile_fill = fill_cells(tile, tile_top)
    print(f"tile: {tile.cells()} cells, {tile_fill} filler cells, outline {tile_top.dbbox()}")

    # top
    top = read(arguments.top_gds)
    top_tops = [cell.name for cell in top.top_cells()]
    if top_tops != ["lcor_top"]:
        raise SystemExit(f"FAIL {arguments.top_gds}: top cells {top_tops}")
    top_cell = top.top_cell()
    check_outline(problems, "top", top, top_cell, lef_size(arguments.top_lef, "lcor_top"))
    top_fill = fill_cells(top, top_cell)
    tiles = instances_of(top, top_cell, "lcor_tile")
    srams = instances_of(top, top_cell, SRAM)
    print(f"top: {top.cells()} cells, {top_fill} filler cells, {tiles} tiles, {srams} SRAMs, "
          f"outline {top_cell.dbbox()}")
    if tiles != arguments.tiles:
        problems.append(f"top: {tiles} instances of lcor_tile, expected {arguments.tiles}")
    if not tile_fill or not top_fill:
        problems.append(f"filler cells: {tile_fill} in the tile, {top_fill} in the top")

    # The kit's SRAM has no layout, so the top holds an empty cell of the
    # abstract's name, which the SoC's own SRAM layout replaces.
    sram = top.cell(SRAM)
    if srams != arguments.srams or sram is None:
        problems.append(f"top: {srams} instances of {SRAM}, expected {arguments.srams}")
    else:
        shapes = sum(sram.shapes(layer).size() for layer in top.layer_indexes())
        print(f"top: {SRAM} is {'an empty cell' if shapes == 0 else f'a cell of {shapes} shapes'} "
              f"(abstract and typical view only)")

    # The tile merged into the top must be the hand-off tile, cell for cell
    # and shape for shape.
    merged = top.cell("lcor_tile")
    if merged is not None:
        differences = compare_trees(top, merged, tile, tile_top)
        print(f"merged tile against the hand-off tile: {len(differences)} differences in "
              f"{len(list(tile_top.each_child_cell())) + 1} cells")
        if differences:
            problems.append(f"merged tile differs from the hand-off tile: {'; '.join(differences[:5])}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL hand-off GDS: {len(problems)} problems")
        return 1
    print("PASS hand-off GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
