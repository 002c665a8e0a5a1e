#!/usr/bin/env python3
"""Content stamp of a stage's inputs: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]"""
import hashlib
import os
import sys


def main(argv):
    stamp = argv[0]
    rest = argv[1:]
    if "--" in rest:
        split = rest.index("--")
        files, values = rest[:split], rest[split + 1:]
    else:
        files, values = rest, []

    lines = []
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    for value in values:
        lines.append(f"value  {value}")
    text = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(stamp + ".tmp", stamp)
        print(f"inputs changed: {stamp}")


if __name__ == "__main__":
    main(sys.argv[1:])
