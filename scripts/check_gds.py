#!/usr/bin/env python3
"""GDS read-back of a hand-off view (run by scripts/check_views.tcl).

Usage: check_gds.py GDS TOP WIDTH HEIGHT [--part NAME WIDTH HEIGHT]... [--allow-empty REGEX]

Reads the layout with KLayout's Python module ($PYTHON_EXE has it) and checks:
one top cell, named TOP, whose bounding box runs from (0, 0) to (WIDTH, HEIGHT)
um, the SIZE of its LEF; each partition NAME a cell placed in TOP, with shapes
and the bounding box of its own LEF; no cell without shapes other than those
that REGEX matches (the kit has no layout of its SRAMs). Prints one line per
check, PASS or FAIL, and exits 1 when one fails or the file cannot be read.
"""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--part", nargs=3, action="append", default=[],
                        metavar=("NAME", "WIDTH", "HEIGHT"))
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    failed = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {detail}")
        if not ok:
            failed.append(name)

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check("gds_read", False, f"{args.gds}: {str(error).splitlines()[0]}")
        return 1
    dbu = layout.dbu

    def box_text(box):
        return (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    def box_is(box, width, height):
        return (box.left == 0 and box.bottom == 0
                and box.right == round(width / dbu) and box.top == round(height / dbu))

    tops = [cell.name for cell in layout.top_cells()]
    listed = ", ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    check("gds_top", tops == [args.top], f"top cell(s) {listed or 'none'}")
    top = layout.cell(args.top)
    if top is None:
        return 1
    check("gds_size", box_is(top.bbox(), args.width, args.height),
          f"{args.top} {box_text(top.bbox())}, LEF SIZE {args.width:g} by {args.height:g}")

    children = {cell_index for cell_index in top.each_child_cell()}
    for name, width, height in args.part:
        cell = layout.cell(name)
        if cell is None:
            check("gds_partition", False, f"no cell {name}")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        check("gds_partition", cell.cell_index() in children and shapes > 0
              and box_is(cell.bbox(), float(width), float(height)),
              f"{name}: {placed} placed in {args.top}, {shapes} shapes, "
              f"{cell.child_cells()} child cells, {box_text(cell.bbox())}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    check("gds_empty", not unexpected,
          f"{layout.cells()} cells; without shapes: {', '.join(empty) or 'none'}"
          + (f" (not allowed: {', '.join(unexpected)})" if unexpected else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
