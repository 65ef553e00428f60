#!/usr/bin/env python3
"""Every n-well of a GDS reaches a tap cell, at any depth of the hierarchy.

Stand-in for the sign-off's 'wells' item at the top, which counts the
partitions' n-wells as reaching no tap although each partition's own run
finds every one tied (see the README). The GDS is read flat: n-wells are
merged over all cells, and a well is tied when it touches the n-well of a
tap cell placed anywhere below the top cell.

usage: check_wells.py GDS [TAP_CELL_PATTERN]
Run with the klayout Python module ($PYTHON_EXE).
"""

import fnmatch
import sys

import klayout.db as db

NWELL = (1, 0)


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    path = argv[1]
    pattern = argv[2] if len(argv) == 3 else "TAPCELL_*"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  wells: cannot read {path}: {error}")
        return 1
    top = layout.top_cell()
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print(f"FAIL  wells: {path} has no n-well layer {NWELL[0]}/{NWELL[1]}")
        return 1
    taps = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)]
    if not taps:
        print(f"FAIL  wells: no cell matching {pattern} in {path}")
        return 1

    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()
    tap_shapes = top.begin_shapes_rec(layer)
    tap_shapes.unselect_all_cells()
    tap_shapes.select_cells(taps)
    tied_by = db.Region(tap_shapes)
    untied = wells.not_interacting(tied_by)
    count = untied.count()
    print(f"wells: {wells.count()} n-wells in {top.name}, {count} reach no {pattern} cell")
    if count:
        places = [f"({box.center().x:.3f}, {box.center().y:.3f})"
                  for box in (shape.bbox().to_dtype(layout.dbu) for shape in untied.each())]
        print(f"FAIL  wells: {count} n-wells reach no tap, first at {', '.join(places[:5])}")
        return 1
    print("PASS  wells: every n-well reaches a tap")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
