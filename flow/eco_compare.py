#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py : wire capacitance of untouched nets across the ECO
# ==============================================================================

import argparse
import sys


def read_spef(path):
    """Total capacitance of every net in pF, by net name."""
    names = {}
    totals = {}
    unit = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*PORTS" or fields[0] == "*D_NET":
                section = None
            if section == "map" and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                totals[name] = float(fields[2])
    if unit is None or not totals:
        raise ValueError(f"{path}: no capacitance unit or no nets")
    return {name: value * unit for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="extraction of the routed database before the ECO")
    parser.add_argument("eco", help="extraction after the ECO's route")
    parser.add_argument("rerouted", help="nets that the ECO routed again, one a line")
    arguments = parser.parse_args()

    base = read_spef(arguments.base)
    eco = read_spef(arguments.eco)
    with open(arguments.rerouted) as handle:
        rerouted = {line.strip().replace("\\", "") for line in handle if line.strip()}

    untouched = sorted(set(base) & set(eco) - rerouted)
    if not untouched:
        print("eco_compare: no untouched net in both extractions")
        return 1
    changes = sorted(((abs(eco[name] - base[name]), name) for name in untouched), reverse=True)
    largest, worst = changes[0]
    changed = sum(1 for change, _ in changes if change > 1e-6)
    print(f"Nets routed again: {len(rerouted)}")
    print(f"Untouched nets compared: {len(untouched)}, with a capacitance change above 1 aF: {changed}")
    print(f"Largest change on an untouched net: {largest * 1e3:.4f} fF on {worst} "
          f"({base[worst] * 1e3:.3f} fF before)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
