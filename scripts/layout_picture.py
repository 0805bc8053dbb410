# ---------------------------------------------------------------
# layout_picture.py  Picture of the top's placement by region
# ---------------------------------------------------------------
"""Draws the top's final DEF as boxes coloured by where each cell stands.

Run with the Python that has the klayout module:
    layout_picture.py --def peu.def --lef TECH.lef --lef CELLS.lef ... --out picture.png
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order, colour and legend text of each kind of cell
KINDS = [
    ("lane",     0xa8d8ea, "peu_lane partition"),
    ("other",    0x8c8c8c, "clock tree, repeaters and port buffers"),
    ("band",     0x4caf50, "band: gearboxes, dispatch and merger slices"),
    ("control",  0x00bcd4, "ingress control"),
    ("beat",     0xffd600, "ingress beat strip"),
    ("middle",   0xe040fb, "band middle: push bus and status"),
    ("column",   0xff9800, "west column: register port and resets"),
    ("spare",    0xff1744, "spare cell group"),
    ("revision", 0xffffff, "revision ties"),
]

GROUP_KINDS = {
    "west_column_group": "column",
    "ingress_beat_group": "beat",
    "ingress_control_group": "control",
    "band_middle_group": "middle",
}

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    groups = {}
    regions = {}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "GROUPS", "REGIONS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is not None:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending.split(), ""
                if statement[0] != "-":
                    continue
                if section == "REGIONS":
                    numbers = [int(value) / units for value in re.findall(r"-?\d+", " ".join(statement[2:]))]
                    regions[statement[1]] = numbers[:4]
                elif section == "COMPONENTS":
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                    if placed:
                        components.append((statement[1], statement[2], int(placed.group(1)) / units,
                                           int(placed.group(2)) / units, placed.group(3)))
                else:
                    members = []
                    for word in statement[2:]:
                        if word in ("+", ";"):
                            break
                        members.append(word)
                    groups[statement[1]] = members
    if die is None:
        sys.exit("layout_picture: no DIEAREA in " + path)
    return die, components, groups, regions


def kind_of(name, master, sizes, member_of):
    if master == "peu_lane":
        return "lane"
    if re.match(r"^spare_", name):
        return "spare"
    if "u_revision." in name:
        return "revision"
    group = member_of.get(name)
    if group is not None:
        if group.startswith("slice_group_"):
            return "band"
        return GROUP_KINDS.get(group, "other")
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spare-size", type=float, default=2.0,
                        help="side in um of the mark drawn at each spare cell")
    options = parser.parse_args()

    sizes = read_lef_sizes(options.lef)
    die, components, groups, regions = read_def(options.def_file)
    member_of = {}
    for group, members in groups.items():
        for member in members:
            member_of[member.replace("\\", "")] = group

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}
    die_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(die_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], 0.6))
    region_layer = layout.layer(102, 0)
    for name, corners in regions.items():
        if name in ("west_column", "band_middle"):
            x0, y0, x1, y1 = corners
            top.shapes(region_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                      db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))

    counts = {kind: 0 for kind, _, _ in KINDS}
    missing = set()
    for name, master, x, y, orient in components:
        if SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kind_of(name.replace("\\", ""), master, sizes, member_of)
        counts[kind] += 1
        if kind == "spare":
            half = options.spare_size / 2
            centre_x, centre_y = x + width / 2, y + height / 2
            top.shapes(layers[kind]).insert(box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
        else:
            top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
        if kind == "lane":
            top.shapes(label_layer).insert(db.DText(name, db.DTrans(x + width / 2, y + height / 2)))
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, colour, _) in enumerate(KINDS, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for number, colour in ((100, 0xc0c0c0), (102, 0xbdbdbd)):
        outline = lay.LayerPropertiesNode()
        outline.source = "%d/0@%d" % (number, index + 1)
        outline.fill_color = colour
        outline.frame_color = colour
        outline.dither_pattern = 0
        view.insert_layer(view.end_layers(), outline)
    labels = lay.LayerPropertiesNode()
    labels.source = "101/0@%d" % (index + 1)
    labels.frame_color = 0x202020
    view.insert_layer(view.end_layers(), labels)

    view.max_hier()
    margin = 4.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
    aspect = (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin)
    view.save_image(options.out, options.width, int(options.width * aspect))

    for kind, _, legend in KINDS:
        print("layout_picture: %-9s %7d  %s" % (kind, counts[kind], legend))


if __name__ == "__main__":
    main()
