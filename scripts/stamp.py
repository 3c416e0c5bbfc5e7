#!/usr/bin/env python3
# ==============================================================
#  stamp.py   content hash of a stage's inputs
# ==============================================================

import argparse
import hashlib
import os
import sys


def digest(paths, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for path in paths:
        total.update(b"file\0" + path.encode() + b"\0")
        if not os.path.exists(path):
            sys.exit(f"stamp: {path} is missing")
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write STAMP only when the hash of the inputs differs from the one it holds, "
                    "so that make redoes a stage on a change of content and not of date.")
    parser.add_argument("stamp", help="the .sha file")
    parser.add_argument("files", nargs="*", help="input files, hashed in the order given")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting or version that counts as an input")
    arguments = parser.parse_args()

    line = digest(arguments.files, arguments.text) + "\n"
    try:
        with open(arguments.stamp) as old:
            if old.read() == line:
                return
    except FileNotFoundError:
        pass
    folder = os.path.dirname(arguments.stamp)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.stamp, "w") as new:
        new.write(line)


if __name__ == "__main__":
    main()
