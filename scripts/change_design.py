#!/usr/bin/env python3
# ==============================================================================
# change_design.py : design description of the patched copy
# ==============================================================================
"""Rewrite the patched copy's design.json so that its paths name the copy.

The sign-off command reads paths from the project's root, so every file of
the copy is given with the copy's folder in front, and each bench run is
told where the copy's cases lie.
"""

import json
import sys


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: change_design.py COPY", file=sys.stderr)
        return 2
    copy = sys.argv[1].rstrip("/")
    path = f"{copy}/design.json"
    with open(path) as handle:
        design = json.load(handle)

    # copy's own files
    def inside(name: str) -> str:
        return f"{copy}/{name}"

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    bench["plusargs"] = [f"{line} +cases={copy}/tests/cases" for line in bench["plusargs"]]
    design["model"] = inside(design["model"])

    # the specification stays in doc/
    if not design["spec"].startswith("doc/"):
        print(f"change_design.py: unexpected spec path {design['spec']}", file=sys.stderr)
        return 1

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
