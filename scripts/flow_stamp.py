#!/usr/bin/env python3
# ==============================================================================
# flow_stamp.py : content stamps of the flow stages
# ==============================================================================

import argparse
import glob
import hashlib
import json
import os
import sys
import time

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Each stage's inputs add to those of the stages before it, so a change
# restarts the flow at the first stage that reads the changed file.
STAGES = [
    ("1", ["design.json", "flow/config.mk", "flow/constraints.sdc", "constraints/*.sdc",
           "constraints/*.tcl"]),
    ("2", ["flow/floorplan.tcl", "flow/macros.tcl", "flow/pins.tcl", "flow/pdn.tcl",
           "flow/regions.tcl", "flow/tracks.tcl", "flow/fastroute.tcl", "flow/scan_replace.tcl"]),
    ("3", ["flow/place.tcl", "flow/scan_stitch.tcl", "flow/resize.tcl", "flow/detail_place.tcl"]),
    ("4", ["flow/cts*.tcl", "flow/clock_report.tcl"]),
    ("5", ["flow/route*.tcl", "flow/antenna*.tcl"]),
    ("6", ["flow/final*.tcl"]),
]


def rtl_files(root):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    return list(design["files"])


def stage_digests(root):
    digests = []
    running = hashlib.sha256()
    for index, (stage, patterns) in enumerate(STAGES):
        names = []
        if index == 0:
            names += rtl_files(root)
        for pattern in patterns:
            names += sorted(glob.glob(os.path.join(root, pattern)))
        for name in sorted(set(names)):
            path = name if os.path.isabs(name) else os.path.join(root, name)
            if not os.path.isfile(path):
                sys.exit(f"flow_stamp: missing input {name}")
            running.update(os.path.relpath(path, root).encode())
            with open(path, "rb") as handle:
                running.update(handle.read())
        digests.append((stage, running.copy().hexdigest()))
    return digests


def stage_outputs(results, stage):
    return sorted(glob.glob(os.path.join(results, f"{stage}_*")))


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def check(root, results, stamps):
    base = time.time()
    stale = False
    digests = stage_digests(root)

    # The digests are kept for record, so that an input edited while the
    # stage runs is not stamped as built.
    os.makedirs(stamps, exist_ok=True)
    with open(os.path.join(stamps, "pending.json"), "w") as handle:
        json.dump(digests, handle)

    for position, (stage, digest) in enumerate(digests):
        stamp = os.path.join(stamps, f"{stage}.sha256")
        outputs = stage_outputs(results, stage)
        recorded = open(stamp).read().strip() if os.path.isfile(stamp) else ""
        if not stale and outputs and recorded == digest:
            for path in outputs:
                os.utime(path, (base - 0.5 + position * 0.01, base - 0.5 + position * 0.01))
            print(f"flow_stamp: stage {stage} unchanged, kept")
            continue
        if not stale:
            print(f"flow_stamp: stage {stage} and later are rebuilt")
        stale = True
        for path in outputs:
            os.remove(path)
        if os.path.isfile(stamp):
            os.remove(stamp)


def record(root, results, stamps):
    pending = os.path.join(stamps, "pending.json")
    if not os.path.isfile(pending):
        sys.exit("flow_stamp: no digests from a check before this run")
    with open(pending) as handle:
        digests = json.load(handle)
    os.remove(pending)
    for stage, digest in digests:
        if stage_outputs(results, stage):
            with open(os.path.join(stamps, f"{stage}.sha256"), "w") as handle:
                handle.write(digest + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "record"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    if args.command == "check":
        check(root, args.results, args.stamps)
    else:
        record(root, args.results, args.stamps)


if __name__ == "__main__":
    main()
