#!/usr/bin/env python3
"""Box list of the whole pool for flow/lib/image.py: the top's cells, and each partition's
cells placed into its instance (north row as placed, south row mirrored in y).

Usage: python3 scripts/pool_boxes.py TOP.boxes PARTITION.boxes OUT.boxes
Fill and tap cells are left out; the partitions' SRAMs are drawn as macros. A partition's cells are labelled by their unit, so the
partitions' units share their colours across the eight copies.
"""

import sys


def read(path):
    with open(path) as fh:
        return [line.split() for line in fh if len(line.split()) >= 6]


def main():
    top_path, part_path, out_path = sys.argv[1:4]
    top = read(top_path)
    part = read(part_path)
    die = [p for p in part if p[0] == "die"]
    if len(die) != 1:
        sys.exit("pool_boxes: no die line in " + part_path)
    part_h = float(die[0][5]) - float(die[0][3])
    top_die = [p for p in top if p[0] == "die"]
    if len(top_die) != 1:
        sys.exit("pool_boxes: no die line in " + top_path)
    middle = (float(top_die[0][3]) + float(top_die[0][5])) / 2
    macros = [p for p in top if p[0] == "macro" and p[1].startswith("u_eng")]
    if len(macros) != 8:
        sys.exit("pool_boxes: expected 8 partitions in " + top_path + ", found " + str(len(macros)))
    cells = [p for p in part if (p[0] == "cell" and not p[1].startswith(("FILLER", "TAPCELL")))
             or p[0] == "macro"]
    with open(out_path, "w") as out:
        for p in top:
            if p[0] == "physical" or (p[0] == "cell" and p[1].startswith(("FILLER", "TAPCELL"))):
                continue
            if p[0] == "macro" and p[1].startswith("u_eng"):
                continue
            out.write(" ".join(p) + "\n")
        for m in macros:
            mx0, my0 = float(m[2]), float(m[3])
            mirrored = my0 < middle
            for p in cells:
                x0, y0, x1, y1 = (float(v) for v in p[2:6])
                if mirrored:
                    y0, y1 = part_h - y1, part_h - y0
                out.write("%s %s %.3f %.3f %.3f %.3f\n" % (p[0], p[1], mx0 + x0, my0 + y0, mx0 + x1, my0 + y1))
    print("pool_boxes: %d partition cells and macros in each of 8 partitions" % len(cells))


if __name__ == "__main__":
    main()
