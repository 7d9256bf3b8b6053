# Top GDS macro check

import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"gds_check: {message}")


# Count shapes in a cell and everything below it
def shape_count(layout, cell):
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            count += child.shapes(layer).size()
    return count


def main():
    if len(sys.argv) < 3:
        fail("usage: gds_check.py TOP.gds CELL:INSTANCES ...")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    failed = False
    for entry in sys.argv[2:]:
        name, expected = entry.rsplit(":", 1)
        cell = layout.cell(name)
        if cell is None:
            print(f"gds_check: FAIL {name} is not in {sys.argv[1]}")
            failed = True
            continue
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        shapes = shape_count(layout, cell)
        bad = placed != int(expected) or shapes == 0
        failed |= bad
        print(f"gds_check: {'FAIL' if bad else 'ok'} {name}: {placed} instances (expected {expected}), "
              f"{shapes} shapes, {len(list(cell.called_cells()))} cells below")
    if failed:
        fail("a macro cell is empty or missing")


if __name__ == "__main__":
    main()
