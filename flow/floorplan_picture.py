import argparse
import re
import struct
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PARTITION_MASTER = "rlb_port"
BANK_MASTER = "fakeregfile_128x64"
RING_STAGES = ("u_ring_west", "u_ring_east")
RING_WIDTH = 384
PARTITIONS = 4
BANKS = 16
# Fill, decap and tap cells cover the rows evenly and would hide where the logic stands
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}

# Database units of the picture's own layout
DBU = 0.001


# INPUTS
def read_plan(path):
    plan = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\S+)$", line.strip())
        if match:
            plan[match.group(1)] = float(match.group(2))
    return plan


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# The DEF is read up to the end of its components, since the wiring after them is not drawn
def read_def_components(path):
    units = None
    die = None
    components = []
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(parts))
            if parts[0] != "-" or not placed:
                continue
            components.append((parts[1], parts[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    if units is None or die is None or len(die) != 4:
        sys.exit(f"{path}: no UNITS or rectangular DIEAREA")
    if not in_components:
        sys.exit(f"{path}: no COMPONENTS section")
    return units, [value / units for value in die], components


# DRAWING
def microns(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def label(string, x, y, halign=db.Text.HAlignCenter):
    text = db.Text(string, db.Trans(db.Point(round(x / DBU), round(y / DBU))))
    text.halign = halign
    text.valign = db.Text.VAlignCenter
    return text


def main():
    parser = argparse.ArgumentParser(description="Draw the top level's floorplan as built from its DEF, without wiring.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, bank and partition LEF files")
    parser.add_argument("--plan", required=True, help="the outline stage's plan.tcl, for the strip, band and columns")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", help="a table of cells to mark, with columns x_um and y_um")
    parser.add_argument("--mark-label", default="cell added by ECO", help="the legend's text for the marked cells")
    parser.add_argument("--spares", help="a spare map (group, cell, master, x_um, y_um) whose groups are drawn")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not Path(arguments.def_file).is_file():
        sys.exit(f"no DEF at {arguments.def_file}")
    plan = read_plan(arguments.plan)
    sizes = read_lef_sizes(arguments.lef)
    units, die, components = read_def_components(arguments.def_file)
    die_left, die_bottom, die_right, die_top = die

    # CELL CLASSES
    partitions = []
    banks = []
    ring_flops = []
    cells = []
    missing = set()
    for name, master, x, y, orientation in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in SWAPPED_ORIENTATIONS:
            width, height = height, width
        left, bottom = x / units, y / units
        box = (left, bottom, left + width, bottom + height)
        if master == PARTITION_MASTER:
            partitions.append((name, box))
        elif master == BANK_MASTER:
            banks.append((name, box))
        elif name.split(".")[0] in RING_STAGES and re.match(r"^(SDF|DFF)", master):
            ring_flops.append(box)
        else:
            cells.append(box)
    if missing:
        sys.exit(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[:5]}")
    found = (len(partitions), len(banks), len(ring_flops))
    if found != (PARTITIONS, BANKS, 2 * RING_WIDTH) or not cells:
        sys.exit(f"found {found[0]} partitions, {found[1]} banks, {found[2]} ring flops and {len(cells)} other cells; "
                 f"expected {PARTITIONS}, {BANKS}, {2 * RING_WIDTH} and some")

    # REGIONS FROM THE PLAN
    margin = plan["top_margin"]
    band_bottom = plan["band_bottom"]
    band_top = band_bottom + plan["band_height"]
    core_left = die_left + margin
    core_right = die_right - margin
    strip = (core_left, die_bottom + margin, core_right, die_bottom + margin + plan["strip_height"])
    band = (core_left, band_bottom, core_right, band_top)
    ring_columns = [(core_left, band_bottom, core_left + plan["ring_column"], band_top),
                    (core_right - plan["ring_column"], band_bottom, core_right, band_top)]
    column_edges = [core_left + plan["ring_column"] + index * plan["column_pitch"] for index in range(9)]

    # LAYOUT
    # One layer for each class, drawn in the order of the list below, last on top
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("floorplan")
    styles = [
        ("band", 0xdfe7f3, 0x5a7bb0, 0),
        ("strip", 0xffe08a, 0xc08a00, 0),
        ("ring_columns", 0xf7c6c1, 0xd0342c, 0),
        ("cells", 0xc4c4c4, 0xc4c4c4, 0),
        ("columns", 0x9aa5b8, 0x9aa5b8, 0),
        ("partitions", 0x6f95c8, 0x1f3f73, 0),
        ("banks_even", 0x3f8f4f, 0x1d4d27, 0),
        ("banks_odd", 0x8cc47a, 0x1d4d27, 0),
        ("ring_flops", 0xd0342c, 0xd0342c, 0),
        ("spares", 0xff9f1c, 0x8a4f00, 0),
        ("marks", 0xff00ff, 0x7a007a, 0),
        ("die", 0x000000, 0x000000, 1),
        ("labels_dark", 0x1a1a1a, 0x1a1a1a, 0),
        ("labels_light", 0xffffff, 0xffffff, 0),
    ]
    numbers = {name: index + 1 for index, (name, _, _, _) in enumerate(styles)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

    def add(layer, box):
        top.shapes(layers[layer]).insert(microns(*box))

    add("band", band)
    add("strip", strip)
    for box in ring_columns:
        add("ring_columns", box)
    region = db.Region()
    for box in cells:
        region.insert(microns(*box))
    top.shapes(layers["cells"]).insert(region.merged())
    for left in column_edges[1:-1]:
        add("columns", (left - 0.1, band_bottom, left + 0.1, band_top))
    for box in ring_flops:
        add("ring_flops", box)
    add("die", die)

    def read_places(path):
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines:
            sys.exit(f"{path} is empty")
        header = lines[0].split("\t")
        if "x_um" not in header or "y_um" not in header:
            sys.exit(f"{path} has no x_um and y_um columns")
        places = []
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: cannot read '{line}'")
            row = dict(zip(header, fields))
            places.append((row, float(row["x_um"]), float(row["y_um"])))
        if not places:
            sys.exit(f"{path} lists no cell")
        return places

    # Spare groups, each drawn at its first cell
    groups = {}
    if arguments.spares:
        for row, x, y in read_places(arguments.spares):
            groups.setdefault(row.get("group"), (x, y))
        for x, y in groups.values():
            add("spares", (x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    # Marked cells, each drawn larger than itself so that it shows at this scale
    marked = [(x, y) for _, x, y in read_places(arguments.mark)] if arguments.mark else []
    for x, y in marked:
        add("marks", (x - 1.2, y - 1.2, x + 1.2, y + 1.2))

    # Partitions, labelled by instance
    for name, box in partitions:
        add("partitions", box)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        top.shapes(layers["labels_light"]).insert(label(name, centre_x, centre_y + 3.0))
        top.shapes(layers["labels_light"]).insert(label(PARTITION_MASTER, centre_x, centre_y - 3.0))

    # Banks by group, the beat of each pair written above it
    beats = {}
    for name, box in banks:
        match = re.search(r"g_group\\?\[(\d+)\\?\].*g_beat\\?\[(\d+)\\?\]", name)
        if not match:
            sys.exit(f"bank {name} names no group and beat")
        add("banks_even" if match.group(1) == "0" else "banks_odd", box)
        beats.setdefault(int(match.group(2)), []).append(box)
    for beat, boxes in sorted(beats.items()):
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        above = max(box[3] for box in boxes) + 3.0
        top.shapes(layers["labels_dark"]).insert(label(f"beat {beat}", centre_x, above))

    # LEGEND
    # Two rows of swatches under the die, and the die's size
    entries = [
        ("partitions", f"partition ({PARTITION_MASTER})"),
        ("banks_even", "bank, even group"),
        ("banks_odd", "bank, odd group"),
        ("cells", "standard cell"),
        ("ring_flops", "ring flop"),
        ("ring_columns", "ring column"),
        ("band", "band"),
        ("strip", "south strip"),
        ("columns", "slice column edge"),
    ]
    if groups:
        entries.append(("spares", f"spare group ({len(groups)})"))
    if marked:
        entries.append(("marks", f"{arguments.mark_label} ({len(marked)})"))
    swatch = 3.0
    slot = (die_right - die_left) / 5
    # The die's size stands on a row of its own, clear of a long legend text
    rows = (len(entries) + 4) // 5 + 1
    legend_bottom = die_bottom - 5.0 - 6.0 * rows
    for index, (layer, text) in enumerate(entries):
        x = die_left + (index % 5) * slot
        y = die_bottom - 6.0 - (index // 5) * 6.0
        add(layer, (x, y - swatch / 2, x + swatch, y + swatch / 2))
        top.shapes(layers["labels_dark"]).insert(label(text, x + swatch + 1.5, y, db.Text.HAlignLeft))
    size = f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um"
    size_index = 5 * (rows - 1)
    top.shapes(layers["labels_dark"]).insert(label(size, die_left + (size_index % 5) * slot + swatch + 1.5,
                                                   die_bottom - 6.0 - (size_index // 5) * 6.0, db.Text.HAlignLeft))

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "3")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{numbers[name]}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    outline = db.DBox(die_left - 3.0, legend_bottom, die_right + 3.0, die_top + 3.0)
    height = round(arguments.width * outline.height() / outline.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, outline, False)

    # CHECK OF THE PICTURE
    # The partitions', banks' and ring flops' own colours must each fill some pixel
    # Older KLayout modules have no to_bytes, and there each pixel is read alone
    picture = lay.PixelBuffer.read_png(arguments.out)
    if hasattr(picture, "to_bytes"):
        pixels = picture.to_bytes()
        colours = {struct.unpack_from("<I", pixels, offset)[0] & 0xffffff for offset in range(0, len(pixels) - 3, 4)}
    else:
        colours = {picture.pixel(x, y) & 0xffffff for y in range(picture.height()) for x in range(picture.width())}
    shown = {name for name, fill, _, _ in styles if fill in colours}
    absent = {"partitions", "banks_even", "banks_odd", "ring_flops"} - shown
    if absent:
        sys.exit(f"{arguments.out}: no pixel of {', '.join(sorted(absent))}")
    print(f"{arguments.out}: {arguments.width} x {height} px, {len(partitions)} partitions, {len(banks)} banks, "
          f"{len(ring_flops)} ring flops, {len(cells)} other cells")


if __name__ == "__main__":
    main()
