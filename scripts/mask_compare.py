#!/usr/bin/env python3
# ==============================================================================
# mask_compare.py : mask layers that differ between two GDS files
# ==============================================================================
"""Compare two GDS files of one design cell by cell and list each layer as
changed or the same. A change is a shape of a cell's own that differs, an
instance that was added, removed or moved (every layer under it), or a cell
that only one file holds. With --metal-only the script fails when a layer
other than a metal or via layer changed.

Run with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("mask_compare.py: the klayout module is missing, run it with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

ROUTING = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")


def layer_names(properties):
    """(layer, datatype) -> name from the kit's KLayout layer properties."""
    names = {}
    text = open(properties).read()
    for entry in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", entry.group(1))
        source = re.search(r"<source>(\d+)/(\d+)", entry.group(1))
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise SystemExit(f"mask_compare.py: no layer found in {properties}")
    return names


def own_shapes(cell, index):
    """A cell's own shapes on one layer, as sorted text."""
    return sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path()
                      else shape.text) for shape in cell.shapes(index).each())


def instances(cell):
    """A cell's instances, as a multiset of (child, transformation, array)."""
    counts = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
               str(instance.a), str(instance.b))
        counts[key] = counts.get(key, 0) + 1
    return counts


def compare(before_path, after_path):
    """Per layer key (layer, datatype): list of reasons it changed."""
    layouts = []
    for path in (before_path, after_path):
        layout = kdb.Layout()
        layout.read(path)
        if layout.top_cells() is None or len(layout.top_cells()) != 1:
            raise SystemExit(f"mask_compare.py: {path} must hold exactly one top cell")
        layouts.append(layout)
    before, after = layouts
    if before.top_cell().name != after.top_cell().name:
        raise SystemExit(f"mask_compare.py: top cells differ, {before.top_cell().name} and {after.top_cell().name}")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    def index_of(layout, key):
        return layout.find_layer(kdb.LayerInfo(*key))

    def layers_under(layout, cell):
        return {key for key in keys if index_of(layout, key) is not None
                and not cell.bbox_per_layer(index_of(layout, key)).empty()}

    changes = {key: [] for key in keys}
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    for name in sorted(names):
        old = before.cell(name)
        new = after.cell(name)
        if old is None or new is None:
            present, layout = (new, after) if old is None else (old, before)
            for key in layers_under(layout, present):
                changes[key].append(f"cell {name} only in {'after' if old is None else 'before'}")
            continue
        for key in keys:
            old_index = index_of(before, key)
            new_index = index_of(after, key)
            old_shapes = own_shapes(old, old_index) if old_index is not None else []
            new_shapes = own_shapes(new, new_index) if new_index is not None else []
            if old_shapes != new_shapes:
                changes[key].append(f"{name}: {len(old_shapes)} shapes before, {len(new_shapes)} after")
        old_instances = instances(old)
        new_instances = instances(new)
        for instance_key in set(old_instances) | set(new_instances):
            if old_instances.get(instance_key, 0) == new_instances.get(instance_key, 0):
                continue
            child = instance_key[0]
            layout, cell = (before, before.cell(child)) if before.cell(child) else (after, after.cell(child))
            for key in layers_under(layout, cell):
                changes[key].append(f"{name}: instance of {child} added, removed or moved")
    return changes


def report(changes, names, metal_only, out):
    lines = [
        "# mask layers of two GDS files, written by scripts/mask_compare.py",
        f"# {'layer':>9s}  {'name':24s}  {'state':8s}  first difference",
    ]
    failed = []
    for key in sorted(changes):
        name = names.get(key, "unnamed")
        state = "changed" if changes[key] else "same"
        first = changes[key][0] if changes[key] else ""
        lines.append(f"  {key[0]:>5d}/{key[1]:<3d}  {name:24s}  {state:8s}  {first}")
        if changes[key] and not ROUTING.match(name.split(".")[0]):
            failed.append(f"{key[0]}/{key[1]} {name}")
    changed = [key for key in changes if changes[key]]
    lines.append(f"# {len(changed)} of {len(changes)} layers changed")
    if metal_only:
        if failed:
            lines.append(f"# FAIL: {len(failed)} changed layers are not metal or via layers: {', '.join(failed)}")
        else:
            lines.append("# PASS: every changed layer is a metal or via layer")
    text = "\n".join(lines) + "\n"
    if out:
        open(out, "w").write(text)
    print(text, end="")
    return 1 if metal_only and failed else 0


def self_test(names):
    """The check must fail on a base-layer change and pass on a metal change."""
    metal = next(key for key, name in names.items() if name == "Metal2.drawing")
    base = next(key for key, name in names.items() if name == "Activ.drawing")
    folder = os.environ.get("TMPDIR", "/tmp")
    results = []
    for label, layer in (("metal", metal), ("base", base)):
        paths = []
        for variant in ("before", "after"):
            layout = kdb.Layout()
            top = layout.create_cell("top")
            top.shapes(layout.layer(*metal)).insert(kdb.Box(0, 0, 100, 100))
            if variant == "after":
                top.shapes(layout.layer(*layer)).insert(kdb.Box(200, 0, 300, 100))
            path = os.path.join(folder, f"mask_compare_{label}_{variant}_{os.getpid()}.gds")
            layout.write(path)
            paths.append(path)
        status = report(compare(*paths), names, True, None)
        for path in paths:
            os.remove(path)
        results.append(status)
    if results != [0, 1]:
        print(f"mask_compare.py: self-test FAILED, statuses {results} for a metal and a base change")
        return 1
    print("mask_compare.py: self-test passed, a metal change passes and a base-layer change fails")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--metal-only", action="store_true", help="fail when a base layer changed")
    parser.add_argument("--out", help="list to write")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    names = layer_names(arguments.properties)
    if arguments.self_test:
        return self_test(names)
    if not arguments.before or not arguments.after:
        parser.error("two GDS files are needed")
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            print(f"mask_compare.py: no file {path}", file=sys.stderr)
            return 2
    return report(compare(arguments.before, arguments.after), names, arguments.metal_only, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
