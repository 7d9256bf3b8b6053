# Put the partition's own GDS into the top's empty partition cell
#
# Streaming the top with the partition's GDS among its inputs merged the partition's standard cells and vias into
# the top's cells of the same names, so that each held its shapes twice and sign-off found the partition's cell
# unlike its own GDS. The top is therefore streamed with the partition cell empty, and this script reads the
# partition's GDS into it, keeping the top's cells of the same names after checking that each has the same shapes.
#
#     merge_partition.py TOP_EMPTY.gds PARTITION.gds CELL OUT.gds

import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"merge_partition: FAIL {message}")


def hierarchy(layout, cell):
    return [cell.cell_index()] + list(cell.called_cells())


def same_shapes(a_layout, a_cell, b_layout, b_cell):
    for b_layer in b_layout.layer_indexes():
        info = b_layout.get_info(b_layer)
        a_layer = a_layout.find_layer(info)
        b_region = kdb.Region(b_cell.begin_shapes_rec(b_layer))
        a_region = kdb.Region() if a_layer is None else kdb.Region(a_cell.begin_shapes_rec(a_layer))
        if not (a_region ^ b_region).is_empty():
            return str(info)
    for a_layer in a_layout.layer_indexes():
        info = a_layout.get_info(a_layer)
        if b_layout.find_layer(info) is None and not kdb.Region(a_cell.begin_shapes_rec(a_layer)).is_empty():
            return str(info)
    return None


def main():
    if len(sys.argv) != 5:
        fail("usage: merge_partition.py TOP_EMPTY.gds PARTITION.gds CELL OUT.gds")
    top_file, part_file, name, out = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(top_file)
    part = kdb.Layout()
    part.read(part_file)
    if abs(layout.dbu - part.dbu) > 1e-12:
        fail(f"database units differ: {layout.dbu} and {part.dbu}")
    empty = layout.cell(name)
    source = part.cell(name)
    if empty is None or source is None:
        fail(f"{name} is missing from {top_file if empty is None else part_file}")
    for index in hierarchy(layout, empty):
        for layer in layout.layer_indexes():
            if layout.cell(index).shapes(layer).size():
                fail(f"{name} in {top_file} is not empty")

    # Every cell below the partition that the top already has must have the same shapes
    shared = 0
    for index in list(source.called_cells()):
        cell = part.cell(index)
        own = layout.cell(cell.name)
        if own is None:
            continue
        layer = same_shapes(layout, own, part, cell)
        if layer is not None:
            fail(f"{cell.name} differs between {top_file} and {part_file} on layer {layer}")
        shared += 1

    # Read the partition beside the empty cell, keep the top's cells of the same names, then swap the instances
    empty.name = f"{name}__empty"
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(part_file, options)
    merged = layout.cell(name)
    if merged is None:
        fail(f"{name} was not read from {part_file}")
    swapped = 0
    for parent_index in list(empty.each_parent_cell()):
        parent = layout.cell(parent_index)
        for inst in list(parent.each_inst()):
            if inst.cell_index == empty.cell_index():
                inst.cell_index = merged.cell_index()
                swapped += 1
    layout.delete_cell(empty.cell_index())
    layer = same_shapes(layout, merged, part, source)
    if layer is not None:
        fail(f"{name} in the merged top differs from {part_file} on layer {layer}")
    layout.write(out)
    print(f"merge_partition: {name} from {part_file} placed in {swapped} instances, {shared} cells below it shared "
          f"with the top and equal, written to {out}")


if __name__ == "__main__":
    main()
