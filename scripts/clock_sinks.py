#!/usr/bin/env python3
"""Clock latency of the pool's sinks by partition and kind, from flat timing's sink table.

Usage: scripts/clock_sinks.py SINK_ARRIVALS [LABEL]
SINK_ARRIVALS is the sink_arrivals.txt that scripts/flat_timing.tcl writes for one
corner and mode (one line per register or SRAM clock pin: pin, latency in ps).
"""
import re
import sys


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) == 3 else path
    groups = {}
    srams = []
    count = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pin, time = fields[0], float(fields[1])
            count += 1
            match = re.match(r"(u_eng\d+)/", pin)
            level = match.group(1) if match else "top"
            kind = "sram" if ".u_ram/" in pin else "register"
            groups.setdefault((level, kind), []).append(time)
            if kind == "sram":
                srams.append((time, pin))
    if count == 0:
        sys.exit(f"{path}: no sinks")

    print(f"Clock latency of every sink (ps), {label}: {count} sinks")
    print(f"{'level':8} {'kind':9} {'sinks':>6} {'min':>7} {'p1':>7} {'median':>7} {'p99':>7} {'max':>7}")
    for (level, kind) in sorted(groups):
        values = sorted(groups[(level, kind)])
        print(f"{level:8} {kind:9} {len(values):6d} {values[0]:7.1f} {quantile(values, 0.01):7.1f} "
              f"{quantile(values, 0.5):7.1f} {quantile(values, 0.99):7.1f} {values[-1]:7.1f}")
    every = sorted(time for values in groups.values() for time in values)
    print(f"all sinks: {every[0]:.1f} to {every[-1]:.1f} ps, spread {every[-1] - every[0]:.1f} ps")
    registers = sorted(time for (level, kind), values in groups.items() if kind == "register" for time in values)
    print(f"registers only: {registers[0]:.1f} to {registers[-1]:.1f} ps, spread {registers[-1] - registers[0]:.1f} ps")

    # each SRAM by its name inside the partition
    print("SRAMs by name (min and max over the partitions):")
    by_name = {}
    for time, pin in srams:
        by_name.setdefault(pin.split("/", 1)[1], []).append(time)
    for name in sorted(by_name, key=lambda key: min(by_name[key])):
        values = by_name[name]
        print(f"  {name:40} {min(values):7.1f} {max(values):7.1f}")


if __name__ == "__main__":
    main()
