#!/usr/bin/env python3
# ==============================================================================
# bench_sweep.py : every bench run at many seeds and two clock periods
# ==============================================================================
"""Run each bench run of a design description at a list of seeds and clock
periods, and fail if any run fails or cannot run.

A run passes as in the sign-off's bench check: its last printed line, before
the simulator's own report, is BENCH PASS, and no line holds BENCH FAIL, an
error or a failed assertion.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SRAM_NAMES = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
]
SRAM_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
FAILED_LINE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|Segmentation|Aborted")


class SweepError(Exception):
    pass


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    if not seeds:
        raise SweepError("no seed given")
    return seeds


def kit_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SweepError("PDK_ROOT is not set")
    folder = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = os.path.join(work, "models.sv")
    with open(models, "w") as out:
        for name in SRAM_NAMES + SRAM_CORES:
            path = os.path.join(folder, name + ".v")
            if not os.path.isfile(path):
                raise SweepError(f"missing kit model {path}")
            out.write(f'`line 1 "{path}" 0\n')
            with open(path) as handle:
                out.write(handle.read())
            out.write("\n`default_nettype wire\n`timescale 1ns/1ps\n")
    return [models, os.path.join(HERE, "cells.sv")]


def build(design, work, jobs):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise SweepError(f"{tool} not found")
    bench = design["bench"]
    sources = kit_models(work) + [os.path.join(ROOT, name) for name in design["files"] + bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise SweepError(f"missing source {path}")
    objects = os.path.join(work, "obj")
    log = os.path.join(work, "build.log")
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", objects, "--top-module", bench["top"], *sources]
    with open(log, "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise SweepError(f"verilator failed, see {log}")
        make = ["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
                "OBJCACHE="]
        if subprocess.run(make, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise SweepError(f"the bench did not compile, see {log}")
    return os.path.join(objects, "bench")


def judge(text, returncode):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    bad = [line for line in lines if FAILED_LINE.search(line)]
    if bad:
        return bad[0][:200]
    if returncode != 0:
        return f"exit code {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def run_one(binary, arguments, log, timeout):
    try:
        result = subprocess.run([binary, "+verilator+seed+1", *arguments], cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
        text = result.stdout + result.stderr
        verdict = judge(text, result.returncode)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        verdict = f"no end within {timeout} s"
    with open(log, "w") as handle:
        handle.write(text)
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json", help="design description, from the project root")
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--seeds", default="1-32", help="seeds, e.g. 1-32 or 4,12")
    parser.add_argument("--periods", default="8.333,7.692", help="clk_core periods in ns")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    options = parser.parse_args()

    work = os.path.abspath(options.work)
    if work in ("/", ROOT):
        print(f"bench_sweep: refusing to empty {work}")
        print("0 passed, 1 failed")
        return 1
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "logs"))
    try:
        with open(os.path.join(ROOT, options.design)) as handle:
            design = json.load(handle)
        seeds = parse_seeds(options.seeds)
        periods = [float(text) for text in options.periods.split(",")]
        binary = build(design, work, options.jobs)
    except (OSError, ValueError, KeyError, SweepError) as error:
        print(f"bench_sweep: {error}")
        print("0 passed, 1 failed")
        return 1

    # every run at every seed and period
    runs = []
    for index, line in enumerate(design["bench"]["plusargs"], 1):
        arguments = [word for word in line.split() if not word.startswith("+seed=")]
        for period in periods:
            for seed in seeds:
                name = f"run{index:02d}_p{period:g}_s{seed}"
                runs.append((name, index, period, seed, arguments + [f"+seed={seed}", f"+period_ns={period:g}"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_one, binary, arguments, os.path.join(work, "logs", name + ".log"),
                               options.timeout): (name, index, period, seed, arguments)
                   for name, index, period, seed, arguments in runs}
        verdicts = {futures[future][0]: future.result() for future in concurrent.futures.as_completed(futures)}

    failed = 0
    with open(os.path.join(work, "sweep.txt"), "w") as report:
        for name, index, period, seed, arguments in runs:
            verdict = verdicts[name]
            if verdict is not None:
                failed += 1
                text = " ".join(word for word in arguments if not word.startswith("+cases="))
                line = f"FAIL run {index} clk_core {period:g} ns seed {seed}: {verdict} ({text})"
                print(line)
                report.write(line + "\n")
        summary = f"{len(runs) - failed} passed, {failed} failed ({len(design['bench']['plusargs'])} runs, " \
                  f"{len(seeds)} seeds, clk_core {options.periods} ns)"
        report.write(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
