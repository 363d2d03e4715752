#!/usr/bin/env python3
"""Content stamp for make: write STAMP only when the inputs' content changed.

Usage: stamp.py STAMP [--text TEXT] [--json JSON ...] FILE...
The stamp holds one SHA-256 per input file (and per RTL file listed in each
design JSON, key "files"), plus the text (settings). Its date changes only
when one of them does, so a stage that depends on it re-runs on content, not
on file dates.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as fh:
        for block in iter(lambda: fh.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", default="")
    parser.add_argument("--json", action="append", default=[])
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    files = list(args.files)
    if args.json:
        lister = os.path.join(os.path.dirname(os.path.abspath(__file__)), "design_files.py")
        listed = subprocess.run(
            [sys.executable, lister, "--root", args.root, *args.json],
            check=True, capture_output=True, text=True).stdout.split()
        files += args.json + listed

    lines = [f"text {args.text}"]
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"stamp: input {path} does not exist")
        lines.append(f"{digest(path)}  {path}")
    content = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as fh:
            old = fh.read()
    if old != content:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as fh:
            fh.write(content)
        print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
