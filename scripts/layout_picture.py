#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py : placement picture coloured by unit
# ==============================================================================

import argparse
import glob
import os
import subprocess
import sys
import tempfile

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    # The kit's Python carries the klayout module, the system one does not.
    python = os.environ.get("PYTHON_EXE", "")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python] + sys.argv)
    sys.exit("layout_picture.py: no klayout module, run it with $PYTHON_EXE")

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

UNITS = [
    ("u_window.", 0x4477AA),
    ("u_filter.", 0xEE6677),
    ("u_nco.", 0x228833),
    ("u_loop.", 0xCCBB44),
    ("u_slope.", 0x66CCEE),
    ("u_regs.", 0xAA3377),
    ("u_res_fifo.", 0xEE8844),
    ("u_ref_fifo.", 0xEE8844),
]
OTHER_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0x606060
OUTLINE_COLOUR = 0x000000
MARK_COLOUR = 0x000000
MARK_MARGIN_UM = 6.0
SPARE_COLOUR = 0xFF00FF
SPARE_PREFIX = "spare_"
BACKGROUND = "#ffffff"

PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


# ------------------------------------------------------------------------------
# Database to DEF
# ------------------------------------------------------------------------------

def write_def(db_file, def_file, threads):
    script = def_file + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{db_file}}}\nwrite_def {{{def_file}}}\n")
    run = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if run.returncode != 0 or not os.path.isfile(def_file):
        sys.exit(f"layout_picture.py: openroad could not write the DEF\n{run.stdout[-2000:]}")


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    files += sorted(glob.glob(os.path.join(sram, "*.lef")))
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture.py: cannot read {path}")
    return files


# ------------------------------------------------------------------------------
# DEF to boxes
# ------------------------------------------------------------------------------

def lef_sizes(dbu):
    sizes = {}
    for path in lef_files():
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (round(float(words[1]) * dbu), round(float(words[3].rstrip(";")) * dbu))
    return sizes


def def_statements(def_file):
    # (section, words) for each statement, skipping the routing sections.
    section = "HEADER"
    words = []
    with open(def_file) as handle:
        for line in handle:
            head = line.split(None, 1)[:1]
            if head and head[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS") and not words:
                section = head[0]
                continue
            if head == ["END"]:
                section = "SKIP"
                continue
            if section in ("SKIP", "SPECIALNETS", "PINS", "VIAS"):
                continue
            for word in line.split():
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)


def net_units(components, nets):
    # Synthesis keeps hierarchical names on registers only. Every other cell
    # takes the unit that most of its neighbours on small nets belong to.
    unit = {name: name.split(".", 1)[0] for name, *_ in components if name.startswith("u_") and "." in name}
    neighbours = {}
    for members in nets:
        for name in members:
            if name not in unit and not name.startswith("clk"):
                neighbours.setdefault(name, []).extend(member for member in members if member != name)
    for _ in range(4):
        found = {}
        for name, others in neighbours.items():
            votes = {}
            for other in others:
                if other in unit:
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit.update(found)
        neighbours = {name: others for name, others in neighbours.items() if name not in found}
    return unit


def read_names(def_file):
    names = set()
    for section, words in def_statements(def_file):
        if section == "COMPONENTS" and words and words[0] == "-" and len(words) > 2:
            names.add(words[1])
    return names


def read_placement(def_file, marked_out=None):
    dbu = None
    die = None
    components = []
    nets = []
    for section, words in def_statements(def_file):
        if section == "NETS":
            if words and words[0] == "-":
                members = []
                for index in range(len(words) - 3):
                    if words[index] == "+":
                        break
                    if words[index] == "(" and words[index + 3] == ")" and words[index + 1] != "PIN":
                        members.append(words[index + 1])
                if 1 < len(members) <= 20:
                    nets.append(members)
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [int(word) for word in words[1:] if word not in "()"]
            points = [db.Point(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
            if len(points) == 2:
                points = [points[0], db.Point(points[1].x, points[0].y), points[1], db.Point(points[0].x, points[1].y)]
            die = db.Polygon(points)
        elif section == "COMPONENTS" and words and words[0] == "-" and len(words) > 2:
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
    if dbu is None or die is None:
        sys.exit("layout_picture.py: the DEF has no units or no die area")

    sizes = lef_sizes(dbu)
    units = net_units(components, nets)
    macros, cells = [], []
    for name, master, x, y, orient in components:
        if master.startswith(PHYSICAL_PREFIXES):
            continue
        if master not in sizes:
            sys.exit(f"layout_picture.py: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        margin = int(MARK_MARGIN_UM * dbu)
        if master.startswith("RM_"):
            macros.append(box)
        elif name.startswith(SPARE_PREFIX):
            cells.append((box.enlarged(margin, margin), SPARE_COLOUR))
        elif marked_out is not None and name not in marked_out:
            cells.append((box.enlarged(margin, margin), MARK_COLOUR))
        else:
            cells.append((box, unit_colour(units.get(name, "") + ".")))
    if not cells:
        sys.exit("layout_picture.py: no placed standard cell in the DEF")
    return 1.0 / dbu, die, macros, cells


# ------------------------------------------------------------------------------
# Boxes to picture
# ------------------------------------------------------------------------------

def draw(dbu, die, macros, cells, out_file, width, height):
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("regen")

    groups = {}
    for box, colour in cells:
        groups.setdefault(colour, []).append(box)
    layers = []
    ordered = sorted(groups.items(), key=lambda item: (item[0] in (MARK_COLOUR, SPARE_COLOUR), item[0]))
    for number, (colour, boxes) in enumerate(ordered, start=10):
        layer = picture.layer(number, 0)
        region = db.Region(boxes)
        region.merge()
        top.shapes(layer).insert(region)
        layers.append((layer, colour))
    macro_layer = picture.layer(2, 0)
    for box in macros:
        top.shapes(macro_layer).insert(box)
    layers.append((macro_layer, MACRO_COLOUR))
    top.shapes(picture.layer(1, 0)).insert(die)

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for layer, colour in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "1/0@1"
    properties.frame_color = OUTLINE_COLOUR
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    bounds = die.bbox()
    margin = bounds.width() // 50
    target = bounds.enlarged(margin, margin).to_dtype(dbu)
    view.save_image_with_options(out_file, width, height, 0, 1, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description="placement picture coloured by unit, spare cells in magenta")
    parser.add_argument("--db", default="build/flow/results/ihp-sg13g2/regen/base/6_final.odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--against", help="a start database: cells that it lacks are drawn in black, enlarged")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.db):
        sys.exit(f"layout_picture.py: cannot read {arguments.db}")

    with tempfile.TemporaryDirectory(prefix="layout_picture.") as work:
        def_file = os.path.join(work, "regen.def")
        write_def(os.path.abspath(arguments.db), def_file, arguments.threads)
        start_names = None
        if arguments.against:
            if not os.path.isfile(arguments.against):
                sys.exit(f"layout_picture.py: cannot read {arguments.against}")
            start_def = os.path.join(work, "start.def")
            write_def(os.path.abspath(arguments.against), start_def, arguments.threads)
            start_names = read_names(start_def)
        dbu, die, macros, cells = read_placement(def_file, start_names)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    draw(dbu, die, macros, cells, arguments.out, arguments.width, arguments.height)
    size = os.path.getsize(arguments.out)
    spares = sum(1 for box, colour in cells if colour == SPARE_COLOUR)
    print(f"{arguments.out}: {len(cells)} cells, {len(macros)} macros, {size // 1024} kB")
    if spares:
        print(f"{arguments.out}: {spares} spare cells in magenta, drawn {MARK_MARGIN_UM:g} um larger")


if __name__ == "__main__":
    main()
