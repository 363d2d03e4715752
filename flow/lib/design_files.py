#!/usr/bin/env python3
"""Print the RTL file list of one or more design JSON files (key "files").

Relative paths are taken from the repository root (--root), else from the
JSON file's folder. Files listed twice are printed once, in first order.
Prints nothing and exits 0 when a JSON file does not exist yet (--allow-missing).
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json_files", nargs="+")
    parser.add_argument("--root", default=".")
    parser.add_argument("--allow-missing", action="store_true")
    args = parser.parse_args()

    seen = []
    for json_file in args.json_files:
        if not os.path.exists(json_file):
            if args.allow_missing:
                continue
            sys.exit(f"design_files: {json_file} does not exist")
        with open(json_file) as fh:
            files = json.load(fh)["files"]
        for name in files:
            candidates = [name] if os.path.isabs(name) else [
                os.path.join(args.root, name),
                os.path.join(os.path.dirname(json_file), name),
            ]
            found = next((c for c in candidates if os.path.exists(c)), None)
            if found is None:
                sys.exit(f"design_files: {name} (from {json_file}) not found")
            path = os.path.abspath(found)
            if path not in seen:
                seen.append(path)
    print(" ".join(seen))


if __name__ == "__main__":
    main()
