#!/usr/bin/env python3
"""Routed length by layer of each clock net (USE CLOCK) in a DEF file.

Usage: clock_net_layers.py FILE.def [--low-um N] [--list N] [--net NAME ...]

Counts the clock nets with more than N um (default 5) of wire on M2 and M3
together, lists the longest of those, and prints the layers of each net
named with --net. Lengths are the centre-line lengths of the wire segments.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(VIA(\d)(\d)\w*)")


def layer_lengths(text):
    lengths = {}
    parts = re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]
    for body in parts:
        match = re.match(r"\s*(M\d+)", body)
        if match is None:
            continue
        layer = match.group(1)
        x_prev = y_prev = None
        for token in POINT.finditer(body[match.end():]):
            if token.group(3):
                low, high = "M" + token.group(4), "M" + token.group(5)
                layer = high if layer == low else low
                continue
            x, y = token.group(1), token.group(2)
            x = x_prev if x == "*" else int(x)
            y = y_prev if y == "*" else int(y)
            if x_prev is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - x_prev) + abs(y - y_prev)
            x_prev, y_prev = x, y
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--low-um", type=float, default=5.0)
    parser.add_argument("--list", type=int, default=10)
    parser.add_argument("--net", action="append", default=[])
    args = parser.parse_args()
    units = None
    nets = {}
    in_nets = False
    name = None
    lines = []
    with open(args.def_file) as fh:
        for line in fh:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";") and name is not None:
                whole = " ".join(lines)
                if "USE CLOCK" in whole:
                    nets[name] = layer_lengths(whole)
                name = None
    if units is None or not in_nets:
        print("clock_net_layers: no UNITS or NETS section", file=sys.stderr)
        return 1
    low = {n: (l.get("M2", 0) + l.get("M3", 0)) / units for n, l in nets.items()}
    over = sorted((n for n in nets if low[n] > args.low_um), key=lambda n: -low[n])
    print(f"{len(nets)} clock nets; {len(over)} with more than {args.low_um:g} um on M2 and M3")
    def show(n):
        layers = ", ".join(f"{k} {v / units:.1f}" for k, v in sorted(nets[n].items()))
        print(f"  {n}: {layers}")
    for n in over[:args.list]:
        show(n)
    for n in args.net:
        if n not in nets:
            print(f"clock_net_layers: no clock net {n}", file=sys.stderr)
            return 1
        show(n)
    return 0


if __name__ == "__main__":
    sys.exit(main())
