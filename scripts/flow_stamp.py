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
    ("3", ["flow/place.tcl", "flow/scan_stitch.tcl", "flow/resize.tcl", "flow/detail_place.tcl",
           "flow/spare_cells.tcl"]),
    ("4", ["flow/cts*.tcl", "flow/clock_report.tcl"]),
    ("5", ["flow/route*.tcl", "flow/antenna*.tcl"]),
    ("6", ["flow/final*.tcl"]),
]

# The ECO stage writes the eco variant from the base variant's routed
# database, which stands for every input before it. The stage also reads the
# sign-off constraints, the flow settings and its own finish.
ECO_STAGES = [
    ("6", ["{base}/6_final.odb", "flow/eco*.tcl", "flow/eco*.py", "constraints/*.sdc", "constraints/*.tcl",
           "flow/config.mk", "flow/fastroute.tcl", "flow/final*.tcl"]),
]


# Synthesis reads only the top and the source list of design.json, so the
# bench's entries in it do not restart the flow.
SYNTH_KEYS = ("top", "files", "inc")


def file_content(path, root):
    if os.path.abspath(path) == os.path.abspath(os.path.join(root, "design.json")):
        with open(path) as handle:
            design = json.load(handle)
        subset = {key: design.get(key) for key in SYNTH_KEYS}
        return json.dumps(subset, sort_keys=True).encode()
    with open(path, "rb") as handle:
        return handle.read()


def rtl_files(root):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    return list(design["files"])


def stage_digests(root, base=None):
    digests = []
    running = hashlib.sha256()
    stages = ECO_STAGES if base else STAGES
    for index, (stage, patterns) in enumerate(stages):
        names = []
        if index == 0 and not base:
            names += rtl_files(root)
        for pattern in patterns:
            if pattern.startswith("{base}/"):
                names.append(pattern.replace("{base}", os.path.abspath(base)))
                continue
            names += sorted(glob.glob(os.path.join(root, pattern)))
        for name in sorted(set(names)):
            path = name if os.path.isabs(name) else os.path.join(root, name)
            if not os.path.isfile(path):
                sys.exit(f"flow_stamp: missing input {name}")
            # The base variant's files are named by their place in it, so that
            # the digest does not depend on the work folder.
            label = os.path.relpath(path, root)
            if base and path.startswith(os.path.abspath(base) + os.sep):
                label = "base/" + os.path.relpath(path, base)
            running.update(label.encode())
            running.update(file_content(path, root))
        digests.append((stage, running.copy().hexdigest()))
    return digests


def stage_outputs(results, stage):
    return sorted(glob.glob(os.path.join(results, f"{stage}_*")))


# The flow's report steps are make targets named by their logs, which sit in
# the log folder beside the results.
def stage_logs(results, stage):
    logs = results.replace(f"{os.sep}results{os.sep}", f"{os.sep}logs{os.sep}")
    if logs == results:
        return []
    return sorted(glob.glob(os.path.join(logs, f"{stage}_*")))


# The flow writes the clock period from the constraints before synthesis and
# compares its date with theirs. It is kept with the first stage, or a new
# checkout of unchanged constraints would start the flow again.
STAGE_ONE_DERIVED = ["clock_period.txt"]


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def check(root, results, stamps, variant_base=None):
    base = time.time()
    stale = False
    digests = stage_digests(root, variant_base)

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
            when = base - 0.5 + position * 0.01
            kept = outputs + stage_logs(results, stage)
            if position == 0 and not variant_base:
                kept += [path for path in (os.path.join(results, name) for name in STAGE_ONE_DERIVED)
                         if os.path.isfile(path)]
            for path in kept:
                os.utime(path, (when, when))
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
    parser.add_argument("--base", help="the base variant's results, for the ECO stage")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    if args.command == "check":
        check(root, args.results, args.stamps, args.base)
    else:
        record(root, args.results, args.stamps)


if __name__ == "__main__":
    main()
