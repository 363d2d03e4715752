#!/usr/bin/env python3
"""Global-route congestion map of one level as a PNG, from the router's guides.

Usage: congestion_map.py ROUTE_GUIDE GRT_LOG OUT.png [--bin UM] [--scale N]

Each guide box adds one unit of demand on its layer to every global-route cell
(gcell) that it covers. Guides also cover pins' and vias' gcells, so each
layer's demand is scaled to the use (%) in the router's last "Final congestion
report" (GRT_LOG) over the gcells where the layer has any demand: there the
map's mean use of a layer is the report's, and the map shows where it lies. A gcell's value is its use averaged over the report's
layers; a pixel shows the highest value among the gcells in its bin, from blue
(none) through green (50%) to red (100% and more); white has no demand. This
is a picture of the router's figures, not a check.
"""
import argparse
import re
import struct
import sys
import zlib


def colour(t):
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
    t = min(max(t, 0.0), 1.0) * (len(stops) - 1)
    i = min(int(t), len(stops) - 2)
    f = t - i
    a, b = stops[i], stops[i + 1]
    return tuple(int(a[k] + (b[k] - a[k]) * f) for k in range(3))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as fh:
        fh.write(b"\x89PNG\r\n\x1a\n")
        fh.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        fh.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        fh.write(chunk(b"IEND", b""))


def read_report(path):
    """Resource and usage (%) by layer from the last final congestion report."""
    with open(path) as fh:
        text = fh.read()
    start = text.rfind("Final congestion report")
    if start < 0:
        sys.exit("congestion_map: no final congestion report in " + path)
    layers = {}
    for line in text[start:].splitlines()[3:]:
        match = re.match(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), float(match.group(4)))
        elif line.startswith("Total"):
            break
    if not layers:
        sys.exit("congestion_map: the final congestion report in %s has no layer line" % path)
    return layers


def read_guides(path):
    boxes = []
    with open(path) as fh:
        for line in fh:
            parts = line.split()
            if len(parts) == 5 and parts[4].startswith("M"):
                x0, y0, x1, y1 = (int(v) for v in parts[:4])
                boxes.append((x0, y0, x1, y1, parts[4]))
    if not boxes:
        sys.exit("congestion_map: no guide box in " + path)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("grt_log")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    report = read_report(args.grt_log)
    boxes = read_guides(args.guide)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    if gcell <= 0:
        sys.exit("congestion_map: a guide box has no area")
    nx = max(x1 for _, _, x1, _, _ in boxes) // gcell
    ny = max(y1 for _, _, _, y1, _ in boxes) // gcell
    demand = {}
    for x0, y0, x1, y1, layer in boxes:
        cells = demand.setdefault(layer, {})
        for i in range(x0 // gcell, (x1 + gcell - 1) // gcell):
            for j in range(y0 // gcell, (y1 + gcell - 1) // gcell):
                cells[(i, j)] = cells.get((i, j), 0) + 1
    use = {}
    gcells = nx * ny
    routed = [layer for layer in demand if layer in report and report[layer][0] > 0 and report[layer][1] > 0]
    if not routed:
        sys.exit("congestion_map: no layer of the guides has resources and use in the report")
    for layer, cells in sorted(demand.items()):
        if layer not in report or report[layer][0] == 0 or report[layer][1] == 0:
            continue
        total = sum(cells.values())
        raw = total / report[layer][0]
        # Guides also cover each pin's gcell and the gcells of vias, so they
        # overstate a layer's demand; each layer is scaled to the router's own
        # use, and the map shows where that use lies
        # over the gcells that carry the layer at all (at the top, the
        # partitions' area has no resources below M7)
        capacity = total / (report[layer][1] / 100.0 * len(cells))
        print("congestion_map: %s %.1f%% used (router's report); guides give %.1f%% before scaling"
              % (layer, report[layer][1], 100.0 * raw))
        for key, count in cells.items():
            use[key] = use.get(key, 0.0) + count / capacity / len(routed)
    binning = max(1, int(round(args.bin * args.dbu / gcell)))
    bx = (nx + binning - 1) // binning
    by = (ny + binning - 1) // binning
    worst = {}
    for (i, j), value in use.items():
        key = (i // binning, j // binning)
        worst[key] = max(worst.get(key, 0.0), value)
    s = args.scale
    rows = []
    for j in range(by - 1, -1, -1):
        line = []
        for i in range(bx):
            pixel = colour(worst[(i, j)]) if (i, j) in worst else (255, 255, 255)
            line.extend(pixel * s)
        for _ in range(s):
            rows.append(line)
    write_png(args.png, bx * s, by * s, rows)
    over = sum(1 for value in use.values() if value > 1.0)
    print("congestion_map: %d x %d gcells of %.2f um, %d of them over 100%% on average over the layers;"
          " %d x %d pixels of %.2f um" % (nx, ny, gcell / args.dbu, over, bx, by,
                                          binning * gcell / args.dbu))


if __name__ == "__main__":
    main()
