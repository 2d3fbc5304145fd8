#!/usr/bin/env python3
# ==============================================================================
# probe_open_loop.py : figures and verdict of the open-loop probe
# ==============================================================================

import re
import sys

FIGURES = re.compile(r"^PROBE released (\d+) pair0 (\d+) expected (\d+) pair0 (\d+) lost (\d+) "
                     r"open_loop (\d+) egress_msps (\d+\.\d+)$")
LEAST_MSPS = 99.0


def judge(name, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"{name} (log unreadable: {error.strerror})"

    # the run must have finished cleanly and printed its figures once
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        return None, f"{name} (run did not finish with BENCH PASS, see {path})"
    found = [FIGURES.match(line) for line in lines if line.startswith("PROBE ")]
    if len(found) != 1 or found[0] is None:
        return None, f"{name} (no single parsable PROBE line in {path})"

    released, pair0, expected, expected_pair0, lost, open_loop = (int(value) for value in found[0].groups()[:6])
    msps = float(found[0].group(7))
    figures = (released, expected, pair0, expected_pair0, lost, msps)

    # free runs need their open-loop fetch, control runs must have none
    if name.startswith("free") and open_loop == 0:
        return figures, f"{name} (no open-loop fetch, scenario not reached)"
    if name.startswith("control") and open_loop != 0:
        return figures, f"{name} ({open_loop} open-loop fetches in the control run)"
    if released != expected or pair0 != expected_pair0 or lost != 0 or msps < LEAST_MSPS:
        return figures, (f"{name} (released {released} of {expected}, pair 0 {pair0} of {expected_pair0}, "
                         f"lost {lost}, {msps:.1f} MS/s)")
    return figures, None


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[2:]):
        print("usage: probe_open_loop.py SUMMARY RUN=LOG ...", file=sys.stderr)
        return 2
    summary = sys.argv[1]
    runs = [argument.split("=", 1) for argument in sys.argv[2:]]

    rows = [f"{'run':<16}{'released':>9}{'spec':>6}{'pair 0':>8}{'spec':>6}{'lost':>6}{'MS/s':>8}  result"]
    failures = []
    for name, path in runs:
        figures, failure = judge(name, path)
        if figures is None:
            rows.append(f"{name:<16}{'-':>9}{'-':>6}{'-':>8}{'-':>6}{'-':>6}{'-':>8}  FAIL")
        else:
            released, expected, pair0, expected_pair0, lost, msps = figures
            rows.append(f"{name:<16}{released:>9}{expected:>6}{pair0:>8}{expected_pair0:>6}{lost:>6}{msps:>8.1f}  "
                        + ("FAIL" if failure else "PASS"))
        if failure:
            failures.append(failure)

    with open(summary, "w") as output:
        output.write("\n".join(rows) + "\n")
    print("\n".join(rows))

    if failures:
        print("probe-open-loop: FAIL " + ", ".join(failures))
        return 1
    print(f"probe-open-loop: PASS {len(runs)} runs keep specification 3.6")
    return 0


if __name__ == "__main__":
    sys.exit(main())
