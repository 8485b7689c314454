#!/usr/bin/env python3
# Content stamp for a flow stage

import argparse
import hashlib
import os
import sys


# Name a file by its path inside the checkout where it lies there, so that a checkout laid at
# another path keeps its stamps
def name_of(path):
    full = os.path.abspath(path)
    inside = os.path.relpath(full, os.getcwd())
    return full if inside.startswith("..") else inside


def digest(files, values):
    sha = hashlib.sha256()
    for path in files:
        sha.update(name_of(path).encode() + b"\0")
        if not os.path.isfile(path):
            sha.update(b"<missing>")
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    for value in values:
        sha.update(b"\0" + value.encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp file only when its inputs' content changed.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"stamp: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    new = digest(args.files, args.value)
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read().strip()
    if new != old:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(new + "\n")
        print(f"{os.path.basename(args.stamp)}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
