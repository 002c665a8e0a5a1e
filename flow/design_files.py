#!/usr/bin/env python3
"""RTL files of a design JSON for synthesis, without the memories' own models.

With --inc: its include folders; --bench, --bench-inc, --bench-top: the files,
include folders and top of its bench, with every design file.
"""
import json
import os
import sys


def main(argv):
    mode = argv[0] if argv[0].startswith("--") else "--files"
    if mode != "--files":
        argv = argv[1:]
    path, macros = argv[0], set(argv[1:])
    if not os.path.exists(path):
        sys.stderr.write(f"design_files: {path} is missing\n")
        return 1
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if mode == "--files":
        names = [name for name in design["files"]
                 if os.path.splitext(os.path.basename(name))[0] not in macros]
    elif mode == "--inc":
        names = design.get("inc") or []
    elif mode == "--bench":
        names = design["files"] + bench.get("files", [])
    elif mode == "--bench-inc":
        names = (design.get("inc") or []) + (bench.get("inc") or [])
    else:
        names = [bench["top"]]
    print(" ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
