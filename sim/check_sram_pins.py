#!/usr/bin/env python3
"""Compare the ports of the SRAM simulation models with the kit's Liberty pins.

Each model file holds one module named like its macro; the Liberty file
<module>.lib in the kit's NLDM folder gives the pins, directions and bus
widths. The script prints every mismatch and exits with 1 if there is one.

Usage: check_sram_pins.py [--lib-dir DIR] [MODEL.sv ...]
Without model files it checks the models beside this script.
"""

import argparse
import os
import re
import sys

MODELS = ["fakeram7_64x256.sv", "fakeram_256x64.sv"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def find_block_end(text, start):
    """Index just past the brace block that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def liberty_pins(path, cell):
    """Pins of one Liberty cell as {name: (direction, width)}."""
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())

    # Bus types
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)", text):
        body = text[match.end():find_block_end(text, match.end())]
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            widths[match.group(1)] = int(width.group(1))

    # Cell body
    cell_match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not cell_match:
        raise ValueError("cell %s not found in %s" % (cell, path))
    body = text[cell_match.end():find_block_end(text, cell_match.end())]

    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body):
        end = find_block_end(body, match.end())
        pin_body = body[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        width = 1
        if match.group(1) == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", pin_body)
            width = widths[bus_type.group(1)]
        pins[match.group(2)] = (direction.group(1) if direction else "?", width)
    return pins


def model_ports(path):
    """Module name and ANSI ports of a model as {name: (direction, width)}."""
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError("no module header in %s" % path)

    ports = {}
    direction = None
    width = 1
    for item in header.group(2).split(","):
        item = item.strip()
        found = re.match(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic|bit)\s+)?"
            r"(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$",
            item,
        )
        if not found:
            raise ValueError("cannot read port '%s' in %s" % (item, path))
        if found.group(1):
            direction = found.group(1)
            width = 1
        if found.group(2) is not None:
            width = abs(int(found.group(2)) - int(found.group(3))) + 1
        elif found.group(1):
            width = 1
        ports[found.group(4)] = (direction, width)
    return header.group(1), ports


def check(model_path, lib_dir):
    """List of mismatch messages for one model."""
    module, ports = model_ports(model_path)
    lib_path = os.path.join(lib_dir, module + ".lib")
    pins = liberty_pins(lib_path, module)
    errors = []
    for name in sorted(set(pins) | set(ports)):
        if name not in ports:
            errors.append("%s: Liberty pin %s missing in the model" % (module, name))
        elif name not in pins:
            errors.append("%s: model port %s is no Liberty pin" % (module, name))
        elif ports[name] != pins[name]:
            errors.append(
                "%s: %s is %s %d in the model, %s %d in Liberty"
                % (module, name, ports[name][0], ports[name][1], pins[name][0], pins[name][1])
            )
    return module, errors


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    default_lib = os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM"
    )
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=default_lib)
    parser.add_argument("models", nargs="*")
    args = parser.parse_args()
    models = args.models or [os.path.join(here, name) for name in MODELS]

    failed = False
    for model in models:
        module, errors = check(model, args.lib_dir)
        for error in errors:
            print("MISMATCH " + error)
        if errors:
            failed = True
        else:
            print("ok %s (%s)" % (module, model))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
