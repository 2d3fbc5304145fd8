#!/usr/bin/env python3
# ==============================================================================
# check_topmetal2.py : TopMetal2 wide-line spacing (TM2.bR) on a GDS
# ==============================================================================

import argparse
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)

# TM2.bR, one of the kit's recommended rules
SPACE_UM = 5.0
WIDE_UM  = 5.0
RUN_UM   = 50.0

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region(), 0
    shapes = sum(1 for _ in cell.begin_shapes_rec(index).each())
    return kdb.Region(cell.begin_shapes_rec(index)), shapes


# Same derivation as the kit deck: the wide parts are what survives shrinking
# by half the width limit and growing back, and inductors are exempt. Shielding
# is turned off, because the wide parts lie inside the metal and would
# otherwise hide every edge of it. The kit deck keeps it on and reports
# nothing for two 6 um lines 3 um apart over 60 um.
def measure(layout, cell):
    dbu = layout.dbu
    metal, shapes = region(layout, cell, TOPMETAL2)
    inductor, _ = region(layout, cell, INDUCTOR)
    lines = metal - inductor
    half = int(round(WIDE_UM / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(SPACE_UM / dbu)), False, kdb.Metrics.Euclidian, None,
        int(round(RUN_UM / dbu)) + 1, None, False)
    return shapes, wide.count(), pairs


def other_datatypes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2[0] and info.datatype != TOPMETAL2[1]:
            count = sum(1 for _ in cell.begin_shapes_rec(index).each())
            if count:
                found[info.datatype] = count
    return found


def check(gds, top_name, report):
    if not os.path.isfile(gds):
        report.append(f"FAIL  cannot read {gds}")
        return False
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        report.append(f"FAIL  cannot read {gds}: {error}")
        return False
    cell = layout.cell(top_name) if top_name else None
    if cell is None:
        tops = [top.name for top in layout.top_cells()]
        if top_name or len(tops) != 1:
            report.append(f"FAIL  no top cell {top_name or ''} in {gds} (top cells: {' '.join(tops[:5])})")
            return False
        cell = layout.top_cells()[0]

    shapes, wide, pairs = measure(layout, cell)
    dbu = layout.dbu
    report.append(f"{gds}, cell {cell.name}")
    report.append(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: {shapes} shapes, {wide} wide parts "
                  f"(over {WIDE_UM:.1f} um)")
    for datatype, count in sorted(other_datatypes(layout, cell).items()):
        report.append(f"TopMetal2 {TOPMETAL2[0]}/{datatype}: {count} shapes, not checked")

    violations = pairs.count()
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        report.append(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f})"
                      f" ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    verdict = "PASS" if violations == 0 else "FAIL"
    report.append(f"{verdict}  TM2.bR: {violations} edge pairs under {SPACE_UM:.1f} um beside a line wider than "
                  f"{WIDE_UM:.1f} um over more than {RUN_UM:.0f} um")
    return violations == 0


# ------------------------------------------------------------------------------
# Failure demonstration
# ------------------------------------------------------------------------------


def test_gds(path, width, gap, length):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_test")
    layer = layout.layer(*TOPMETAL2)
    scale = 1 / layout.dbu
    for x in (0.0, width + gap):
        cell.shapes(layer).insert(kdb.Box(int(x * scale), 0, int((x + width) * scale), int(length * scale)))
    layout.write(path)


def self_test(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    cases = [
        ("wide_3um", 6.0, 3.0, 60.0, False),
        ("wide_6um", 6.0, 6.0, 60.0, True),
        ("short_run", 6.0, 3.0, 40.0, True),
        ("narrow", 4.0, 3.0, 60.0, True),
    ]
    passed = 0
    failed = 0
    for name, width, gap, length, clean in cases:
        path = os.path.join(out_dir, f"{name}.gds")
        test_gds(path, width, gap, length)
        report = []
        result = check(path, "tm2_test", report)
        expected = "pass" if clean else "fail"
        if result == clean:
            passed += 1
            print(f"PASS  {name} ({width:g} um lines {gap:g} um apart over {length:g} um) must {expected}")
        else:
            failed += 1
            print(f"FAIL  {name} ({width:g} um lines {gap:g} um apart over {length:g} um) must {expected}")
            print("\n".join("      " + line for line in report))
    report = []
    if check(os.path.join(out_dir, "none.gds"), "regen", report):
        failed += 1
        print("FAIL  a missing GDS passed")
    else:
        passed += 1
        print("PASS  a missing GDS fails")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a GDS")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="regen")
    parser.add_argument("--out", default="build/checks/topmetal2")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.out) else 1
    if not arguments.gds:
        parser.error("give a GDS file or --self-test")

    report = []
    try:
        ok = check(arguments.gds, arguments.top, report)
    except Exception as error:
        report.append(f"FAIL  check stopped: {error}")
        ok = False
    print("\n".join(report))
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
