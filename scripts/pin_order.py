#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_order.py  Top pin order from the port list
# ---------------------------------------------------------------
"""Top pin order: bus order from the layout settings, bits from the port list of peu."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODULE  = "peu"
COLUMNS = ("group", "position", "pin", "bus", "bit", "direction", "edge", "layer", "x_um", "y_um")

# Group, edge, bus list and layer, as named in the settings
GROUPS = (
    ("ingress", "south", "ingress_order", "south_layer"),
    ("egress",  "south", "egress_order",  "south_layer"),
    ("west",    "west",  "west_order",    "west_layer"),
)


class OrderError(Exception):
    pass


# ---------------------------------------------------------------
# Sources of the order
# ---------------------------------------------------------------

def read_settings(path, names):
    """Source the settings in a plain Tcl interpreter and return the named variables."""
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name} [join [set {name}] {{ }}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise OrderError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.split()
    return settings


def read_ports(path):
    """Direction and bit range of every port in the ANSI header of the top module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{MODULE}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise OrderError(f"{path}: no ANSI header of module {MODULE}")

    ports = {}
    direction, bits = None, None
    for entry in header.group(1).split(","):
        entry = " ".join(entry.split())
        declared = re.fullmatch(r"(input|output|inout)(?: (?:logic|wire|reg))?(?: signed)?"
                                r"(?: ?\[(\d+):(\d+)\])? (\w+)", entry)
        continued = re.fullmatch(r"\w+", entry)
        if declared:
            direction = declared.group(1)
            if declared.group(2) is None:
                bits = None
            else:
                high, low = sorted((int(declared.group(2)), int(declared.group(3))), reverse=True)
                bits = range(low, high + 1)
            name = declared.group(4)
        elif continued and direction:
            name = entry
        else:
            raise OrderError(f"{path}: port declaration '{entry}' is not read")
        if name in ports:
            raise OrderError(f"{path}: port {name} is declared twice")
        ports[name] = (direction, bits)
    return ports


def pin_order(rtl, settings_path):
    """Every pin of the top in placement order, as one row a pin without coordinates."""
    ports = read_ports(rtl)
    settings = read_settings(settings_path, sorted({key for group in GROUPS for key in group[2:]}))
    rows = []
    used = set()
    for group, edge, list_name, layer_name in GROUPS:
        layers = settings[layer_name]
        if len(layers) != 1:
            raise OrderError(f"settings: {layer_name} names {len(layers)} layers")
        for bus in settings[list_name]:
            if bus not in ports:
                raise OrderError(f"settings: {list_name} names {bus}, which is not a port of {MODULE}")
            if bus in used:
                raise OrderError(f"settings: {bus} is in more than one pin list")
            used.add(bus)
            direction, bits = ports[bus]
            for bit in bits if bits is not None else (None,):
                rows.append({"group": group, "pin": bus if bit is None else f"{bus}[{bit}]", "bus": bus,
                             "bit": "" if bit is None else str(bit), "direction": direction,
                             "edge": edge, "layer": layers[0]})
    unlisted = [name for name in ports if name not in used]
    if unlisted:
        raise OrderError(f"settings: ports of {MODULE} in no pin list: {' '.join(unlisted)}")
    for group in dict.fromkeys(row["group"] for row in rows):
        members = [row for row in rows if row["group"] == group]
        for position, row in enumerate(members, 1):
            row["position"] = position
    return rows


# ---------------------------------------------------------------
# Placed pins
# ---------------------------------------------------------------

def read_def_pins(path):
    """Layer, box and centre of every signal pin, in DEF units, with the die and the units."""
    scale, die, pins = None, None, {}
    inside, entry = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                read_pin(" ".join(entry), pins)
                entry = []
    if scale is None or die is None or not inside:
        raise OrderError(f"{path}: no units, die area or PINS section")
    return scale, die, pins


def read_pin(text, pins):
    words = text.split()
    name = words[1].replace("\\", "")
    if re.search(r"\+ USE (POWER|GROUND)", text):
        return
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if len(layers) != 1 or len(place) != 1:
        raise OrderError(f"pin {name}: {len(layers)} shapes and {len(place)} places, where one of each is read")
    if place[0][3] != "N":
        raise OrderError(f"pin {name}: orientation {place[0][3]} is not read")
    x, y = int(place[0][1]), int(place[0][2])
    x1, y1, x2, y2 = (int(value) for value in layers[0][1:])
    box = (x + x1, y + y1, x + x2, y + y2)
    pins[name] = {"layer": layers[0][0], "box": box, "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}


def placed_order(rows, def_path):
    """Rows with coordinates, after holding the DEF's pins to the order."""
    scale, die, pins = read_def_pins(def_path)
    faults = []
    listed = {row["pin"] for row in rows}
    faults += [f"{name} is placed but in no pin list" for name in sorted(set(pins) - listed)]
    faults += [f"{name} is not placed" for name in sorted(listed - set(pins))]
    if faults:
        raise OrderError("; ".join(faults[:8]))

    for group in dict.fromkeys(row["group"] for row in rows):
        members = [row for row in rows if row["group"] == group]
        for row in members:
            pin = pins[row["pin"]]
            on_edge = pin["box"][1] == die[1] if row["edge"] == "south" else pin["box"][0] == die[0]
            if pin["layer"] != row["layer"] or not on_edge:
                faults.append(f"{row['pin']} is on {pin['layer']} off the {row['edge']} edge" if not on_edge
                              else f"{row['pin']} is on {pin['layer']}, not {row['layer']}")
        axis = 0 if members[0]["edge"] == "south" else 1
        for before, after in zip(members, members[1:]):
            if pins[after["pin"]]["centre"][axis] <= pins[before["pin"]]["centre"][axis]:
                faults.append(f"{after['pin']} does not follow {before['pin']}")
    if faults:
        raise OrderError("; ".join(faults[:8]))

    digits = len(str(scale)) - 1
    for row in rows:
        x, y = pins[row["pin"]]["centre"]
        row["x_um"] = f"{x / scale:.{digits}f}"
        row["y_um"] = f"{y / scale:.{digits}f}"
    return rows


# ---------------------------------------------------------------
# Commands
# ---------------------------------------------------------------

def print_order(rows):
    """One Tcl list a group, read as a dictionary by the placement script."""
    for group in dict.fromkeys(row["group"] for row in rows):
        print(group, "{" + " ".join(row["pin"] for row in rows if row["group"] == group) + "}")


def write_order(rows, path):
    lines = ["# Generated by scripts/pin_order.py (make pin-order) from the port list of peu in rtl/peu.sv, "
             "the pin lists of flow/top/settings.tcl and the top's floorplan; do not edit",
             ",".join(COLUMNS)]
    lines += [",".join(str(row[column]) for column in COLUMNS) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("order", "write"),
                        help="order: Tcl lists for the placement script; write: the pin order file from a DEF")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.command == "write" and not (args.def_file and args.out):
        parser.error("write needs --def and --out")

    try:
        rows = pin_order(args.rtl, args.settings)
        if args.command == "order":
            print_order(rows)
            return 0
        write_order(placed_order(rows, args.def_file), args.out)
    except (OrderError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    counts = {}
    for row in rows:
        counts[row["group"]] = counts.get(row["group"], 0) + 1
    print(f"pin_order: wrote {args.out}, " + ", ".join(f"{count} {group}" for group, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
