#!/usr/bin/env python3
"""Nets whose routed wires differ between two DEF files of one design.

Usage: def_wire_diff.py BEFORE.def AFTER.def [--list N]

Each net's regular wiring (the NETS section) is reduced to its geometry: the
wire segments of each layer, merged into intervals per track, and its vias by
name and place. Two DEF writers order a net's paths differently, so the text
is not compared. The output names the count of nets whose geometry changed,
how many of them are clock nets (USE CLOCK), and lists them. A net that one
file has and the other lacks, or a path that cannot be read, is an error.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

POINT_OR_WORD = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\]]*)")
KEYWORDS = ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "RECT")


def geometry(routing, name):
    """Digest of one net's wiring text (from its first ROUTED on)."""
    segments = defaultdict(list)
    vias = []
    parts = re.split(r"\b(ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", routing)
    for i in range(1, len(parts), 2):
        body = parts[i + 1]
        match = re.match(r"\s*(\w+)", body)
        if match is None:
            raise ValueError(f"net {name}: no layer after {parts[i]}")
        layer = match.group(1)
        x_prev = y_prev = None
        for token in POINT_OR_WORD.finditer(body[match.end():]):
            word = token.group(3)
            if word:
                if word in KEYWORDS or word.startswith("+"):
                    continue
                if x_prev is None:
                    raise ValueError(f"net {name}: via {word} before any point")
                vias.append((word, x_prev, y_prev))
                cut = re.match(r"VIA(\d)(\d)", word)
                if cut:
                    low, high = "M" + cut.group(1), "M" + cut.group(2)
                    layer = high if layer == low else low
                continue
            x, y = token.group(1), token.group(2)
            if (x == "*" or y == "*") and x_prev is None:
                raise ValueError(f"net {name}: '*' in the first point of a path")
            x = x_prev if x == "*" else int(x)
            y = y_prev if y == "*" else int(y)
            if x_prev is not None and (x, y) != (x_prev, y_prev):
                if x == x_prev:
                    segments[(layer, "v", x)].append((min(y, y_prev), max(y, y_prev)))
                elif y == y_prev:
                    segments[(layer, "h", y)].append((min(x, x_prev), max(x, x_prev)))
                else:
                    raise ValueError(f"net {name}: diagonal segment")
            x_prev, y_prev = x, y
    merged_all = []
    for key in sorted(segments):
        merged = []
        for low, high in sorted(segments[key]):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        merged_all.append((key, tuple(map(tuple, merged))))
    return hashlib.sha256(repr((merged_all, sorted(vias))).encode()).hexdigest()


def read_nets(path):
    """Net name -> (geometry digest, is a clock net)."""
    nets = {}
    declared = None
    in_nets = False
    name = None
    lines = []
    with open(path) as fh:
        for line in fh:
            if not in_nets:
                match = re.match(r"NETS\s+(\d+)\s*;", line)
                if match:
                    in_nets = True
                    declared = int(match.group(1))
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
                start = whole.find("+ ROUTED")
                digest = geometry(whole[start + 1:], name) if start >= 0 else "unrouted"
                nets[name] = (digest, "USE CLOCK" in whole)
                name = None
    if declared is None:
        raise ValueError(f"{path}: no NETS section")
    if len(nets) != declared:
        raise ValueError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=int, default=100)
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except ValueError as error:
        print(f"def_wire_diff: {error}", file=sys.stderr)
        return 1
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"def_wire_diff: the files hold different nets ({len(missing)}), e.g. {missing[:5]}",
              file=sys.stderr)
        return 1
    changed = [name for name in sorted(before) if before[name][0] != after[name][0]]
    clocks = [name for name in changed if after[name][1]]
    print(f"Nets whose wires changed ({args.before} to {args.after}): {len(changed)} of {len(before)},"
          f" {len(clocks)} of them clock nets")
    for name in changed[:args.list]:
        print(f"  {'clock ' if after[name][1] else 'signal'} {name}")
    if len(changed) > args.list:
        print(f"  ... {len(changed) - args.list} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
