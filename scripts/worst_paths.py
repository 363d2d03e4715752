#!/usr/bin/env python3
"""Worst path of the clock group per mode, corner and check from a sign-off run's timing reports.

Usage: scripts/worst_paths.py TIMING_DIR
TIMING_DIR is build/signoff/NAME/timing, with MODE/CORNER/setup.rpt and hold.rpt.
"""
import re
import sys


def worst(path):
    best = None
    start = end = group = None
    with open(path) as report:
        for line in report:
            match = re.match(r"Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
            match = re.match(r"Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
            match = re.match(r"Path Group: (\S+)", line)
            if match:
                group = match.group(1)
            match = re.search(r"(-?\d+\.\d+)\s+slack", line)
            if match and group == "clk":
                slack = float(match.group(1))
                if best is None or slack < best[0]:
                    best = (slack, start, end)
    if best is None:
        sys.exit(f"{path}: no path of the clock group clk")
    return best


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                slack, start, end = worst(f"{sys.argv[1]}/{mode}/{corner}/{check}.rpt")
                print(f"{mode:5} {corner} {check:6} {slack:8.4f}  {start} -> {end}")


if __name__ == "__main__":
    main()
