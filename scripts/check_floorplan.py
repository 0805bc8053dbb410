#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------
"""Hold a placed DEF to the layout settings of its level and the routing limits."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}
MIRRORED_Y = {"FN", "S"}
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE ENDCAP", "CORE SPACER", "CORE ANTENNACELL"}
# Spare cells join no chain, and are counted apart
SPARE_PREFIXES = ("spare_cell_", "spare_flop_")

# Top outline window
ASPECT_LOW = 2.45
ASPECT_HIGH = 2.55


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

def read_settings(path):
    """Source the settings in a plain Tcl interpreter and return every variable as a string."""
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "    if {[array exists $name] || $name in {argc argv argv0 auto_path env tcl_interactive "
              "tcl_library tcl_patchLevel tcl_version tcl_pkgPath errorCode errorInfo}} continue\n"
              "    puts \"$name [regsub -all {\\s+} [string trim [set $name]] { }]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class, pin names and signal pin shapes of every macro in the LEF files, and the
    preferred direction of every routing layer."""
    macros = {}
    directions = {}
    for path in paths:
        name = None
        layer = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": set(), "shapes": [], "uses": {}}
            elif name is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "DIRECTION" and layer is not None:
                    directions.setdefault(layer, words[1].rstrip(";"))
            elif words[0] == "CLASS" and macros[name]["class"] == "":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"].add(pin)
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "USE":
                macros[name]["uses"][pin] = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                corners = [float(word) for word in words[-5:-1]]
                macros[name]["shapes"].append((pin, layer, tuple(corners)))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(" ;") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "scale": scale,
              "die_dbu": tuple(int(value) for value in die.groups())}

    # Track grids in database units, by layer and axis
    tracks = {}
    for line in re.findall(r"^TRACKS\b.*$", text, re.M):
        match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? "
                             r"LAYER ([\w ]+?) ;", line.strip())
        if not match:
            raise CheckError(f"unparsed DEF line: {line.strip()}")
        grid = tuple(int(value) for value in match.group(2, 3, 4))
        for layer in match.group(5).split():
            tracks.setdefault((layer, match.group(1)), []).append(grid)
    design["tracks"] = tracks

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise CheckError(f"component {words[1]} is not placed")
        components[words[1]] = {"master": words[2], "status": place.group(1),
                                "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                                "orient": place.group(4)}
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not layer or not place:
            raise CheckError(f"pin {words[1]} has no shape or place")
        x, y = int(place.group(2)), int(place.group(3))
        dx1, dy1, dx2, dy2 = (int(value) for value in layer.groups()[1:])
        if place.group(4) not in ("N", "S", "FN", "FS"):
            raise CheckError(f"pin {words[1]} has orientation {place.group(4)}, which this check does not read")
        sign_x = -1 if place.group(4) in ("S", "FN") else 1
        sign_y = -1 if place.group(4) in ("S", "FS") else 1
        xs = sorted((x + sign_x * dx1, x + sign_x * dx2))
        ys = sorted((y + sign_y * dy1, y + sign_y * dy2))
        pins[words[1]] = {"layer": layer.group(1), "use": use.group(1) if use else "SIGNAL",
                          "box": (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)}
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    supply_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    design["supply_layers"] = supply_layers
    return design


# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------

def box_of(component, macros):
    size = macros[component["master"]]["size"]
    width, height = size if component["orient"] not in ROTATED else (size[1], size[0])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, area):
    return (area[0] - 1e-6 <= box[0] and box[2] <= area[2] + 1e-6
            and area[1] - 1e-6 <= box[1] and box[3] <= area[3] + 1e-6)


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def placed_shape(component, size, rect, scale):
    """A macro pin rectangle in the design's database units, for the unrotated orientations."""
    x0, y0 = round(component["x"] * scale), round(component["y"] * scale)
    width, height = round(size[0] * scale), round(size[1] * scale)
    low_x, low_y, high_x, high_y = (round(value * scale) for value in rect)
    if component["orient"] in ("FN", "S"):
        low_x, high_x = width - high_x, width - low_x
    if component["orient"] in ("FS", "S"):
        low_y, high_y = height - high_y, height - low_y
    return (x0 + low_x, y0 + low_y, x0 + high_x, y0 + high_y)


def on_track(doubled_centre, grids):
    """Whether a centre line, given at twice its coordinate, lies on one of a layer's track grids."""
    for start, count, step in grids:
        offset = doubled_centre - 2 * start
        if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
            return True
    return False


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def port_bits(pins, base):
    bits = []
    for name in pins:
        match = re.fullmatch(rf"{re.escape(base)}(?:\[(\d+)\])?", name)
        if match:
            bits.append((int(match.group(1)) if match.group(1) else -1, name))
    if not bits:
        raise CheckError(f"no port {base}")
    return [name for _, name in sorted(bits)]


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

class Report:
    # An item that fails and whose name, with underscores for spaces, is a key of the open
    # list is printed as OPEN and counted apart; every other failure fails the check
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)
        self.open = []

    def result(self, name, passed, detail):
        key = name.replace(" ", "_")
        if not passed and key in self.pending:
            print(f"OPEN  {name:<22} {detail} (listed open as {key})")
            self.open.append(key)
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def tcl_pattern(pattern):
    """A regular expression for a Tcl 'string match' pattern: * ? [...] and backslash escapes."""
    out, at = [], 0
    while at < len(pattern):
        char = pattern[at]
        if char == "\\" and at + 1 < len(pattern):
            out.append(re.escape(pattern[at + 1]))
            at += 2
            continue
        if char == "*":
            out.append(".*")
        elif char == "?":
            out.append(".")
        elif char == "[":
            end = pattern.find("]", at + 1)
            if end < 0:
                raise CheckError(f"pattern {pattern!r}: no closing bracket")
            # Tcl's sets have no negation: only ranges, so every other special is literal
            out.append("[" + "".join("\\" + char if char in "[]\\^" else char
                                     for char in pattern[at + 1:end]) + "]")
            at = end + 1
            continue
        else:
            out.append(re.escape(char))
        at += 1
    return re.compile("".join(out) + r"\Z")


def read_pending(path):
    # The open list: one item a line, its key first; '*' rows and comments name no item
    keys = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and words[0] != "*":
            keys.append(words[0])
    return keys


def cell_groups(design, macros):
    blocks, cells = {}, {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK"):
            blocks[name] = component
        elif master["class"] not in PHYSICAL_CLASSES:
            cells[name] = component
    return blocks, cells


def check_orientation(report, blocks):
    rotated = [name for name, block in blocks.items() if block["orient"] in ROTATED]
    report.result("macro orientation", not rotated,
                  f"{len(blocks)} macros, rotated by 90 degrees: {rotated[:4] or 'none'}")


def check_pin_order(report, design, order, edge, layer):
    pins = design["pins"]
    die = design["die"]
    names = [bit for base in order for bit in port_bits(pins, base)]
    axis = 0 if edge in ("north", "south") else 1
    wrong_side = []
    for name in names:
        box = pins[name]["box"]
        on_edge = {"north": box[3] == die[3], "south": box[1] == die[1],
                   "west": box[0] == die[0], "east": box[2] == die[2]}[edge]
        if not on_edge or pins[name]["layer"] != layer:
            wrong_side.append(name)
    centres = [(pins[name]["box"][axis] + pins[name]["box"][axis + 2]) / 2 for name in names]
    out_of_order = [names[i + 1] for i in range(len(names) - 1) if centres[i + 1] <= centres[i]]
    report.result(f"pins {edge}", not wrong_side and not out_of_order,
                  f"{len(names)} pins on {layer}; off the edge or layer: {wrong_side[:4] or 'none'}; "
                  f"out of order: {out_of_order[:4] or 'none'}")
    return set(names), (min(centres), max(centres))


def check_all_pins_placed(report, design, listed):
    signal = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(signal - listed)
    report.result("pins listed", not missing, f"{len(signal)} signal pins; not in an order: {missing[:4] or 'none'}")


def check_layers(report, design, settings, limits):
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise CheckError("the limits give no routing layers")
    top = layer_number(routing["top_layer"])
    supply = layer_number(routing["top_supply_layer"])
    signal_top = layer_number(settings["signal_layers"].split("-")[1])
    clock_top = layer_number(settings["clock_layers"].split("-")[1])
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    high_signal = sorted(layer for layer in pin_layers | design["wire_layers"] if (layer_number(layer) or 0) > top)
    supply_layers = design["supply_layers"] | {pin["layer"] for pin in design["pins"].values()
                                               if pin["use"] in ("POWER", "GROUND")}
    high_supply = sorted(layer for layer in supply_layers if (layer_number(layer) or 0) > supply)
    report.result("routing layers", signal_top <= top and clock_top <= top and not high_signal and not high_supply,
                  f"settings {settings['signal_layers']} and {settings['clock_layers']}, limit {routing['top_layer']}; "
                  f"signal above it: {high_signal or 'none'}; supply above {routing['top_supply_layer']}: "
                  f"{high_supply or 'none'}")


def trace_chains(design, macros, count, limit, lockup=None, lane_master=None):
    """Follow every chain from scan_in[k] to scan_out[k] through SI and QN, across repeaters,
    lockup latches (D to Q) and lanes (their scan_in[j] to scan_out[j])."""
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    scan_flops = {name for name, component in components.items()
                  if {"SI", "SE", "QN"} <= macros[component["master"]]["pins"]}
    passes = {}
    for name, component in components.items():
        if re.match(r"(BUF|HB\d|INV)", component["master"]):
            passes[(name, "A")] = (name, "Y")
        elif lockup and component["master"].startswith(lockup):
            passes[(name, "D")] = (name, "Q")
        elif component["master"] == lane_master:
            for pin in macros[lane_master]["pins"]:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    passes[(name, pin)] = (name, f"scan_out[{match.group(1)}]")

    def next_stop(net, port, crossed):
        """The one scan flop, or the scan output, that a net reaches through pass cells."""
        stops, work, visited = [], [net], set()
        while work:
            net = work.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN" and pin == port:
                    stops.append(("PIN", port))
                elif inst in scan_flops and pin == "SI":
                    stops.append((inst, "SI"))
                elif (inst, pin) in passes and passes[(inst, pin)] in net_of:
                    if components[inst]["master"] == lane_master:
                        crossed.append(f"{inst}/{pin}")
                    work.append(net_of[passes[(inst, pin)]])
        return stops

    seen = set()
    lengths = []
    lanes = []
    problems = []
    for k in range(count):
        port = f"scan_out[{k}]"
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        length = 0
        crossed = []
        while True:
            stops = next_stop(net, port, crossed) if net else []
            if len(stops) != 1:
                problems.append(f"chain {k} forks or breaks after {length} flops")
                break
            if stops[0][0] == "PIN":
                break
            flop = stops[0][0]
            if flop in seen:
                problems.append(f"chain {k} meets {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        lengths.append(length)
        lanes.append(crossed)
        if length > limit:
            problems.append(f"chain {k} holds {length} flops, over {limit}")
    left = scan_flops - seen
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    chained = sorted(flop for flop in seen if flop.startswith(SPARE_PREFIXES))
    if chained:
        problems.append(f"{len(chained)} spare cells in a chain, such as {chained[0]}")
    return lengths, lanes, problems


def spare_count(design, macros):
    """Spare cells and spare flops of a placed design, which join no chain."""
    spares = [component for name, component in design["components"].items() if name.startswith(SPARE_PREFIXES)]
    flops = [component for component in spares if "CLK" in macros[component["master"]]["pins"]]
    return f"{len(spares)} spare cells apart ({len(flops)} flip-flops), on no chain"


# ---------------------------------------------------------------
# Levels
# ---------------------------------------------------------------

def check_lane(report, design, macros, settings, limits):
    die = design["die"]
    rows = int(settings["core_rows"])
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    row_height = 0.27
    core = (margin_x, margin_y, die[2] - margin_x, margin_y + rows * row_height)
    expected_die = (0.0, 0.0, float(settings["die_width"]), rows * row_height + 2 * margin_y)
    report.result("outline", all(abs(a - b) < 1e-3 for a, b in zip(die, expected_die)),
                  f"die {die[2]:.3f} x {die[3]:.3f} um, settings {expected_die[2]:.3f} x {expected_die[3]:.3f}")

    blocks, cells = cell_groups(design, macros)
    boxes = {name: box_of(block, macros) for name, block in blocks.items()}

    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells.values())
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    # The target holds for the synthesized cells; placement adds the scan enable tree and repairs
    target = float(settings["target_utilization"])
    low = target - float(settings["utilization_band"])
    high = target + float(settings["utilization_band"]) + float(settings["placement_growth"])
    utilization = cell_area / free
    report.result("utilization", low <= utilization <= high,
                  f"{utilization:.3f} of the core less macros ({cell_area:.0f} of {free:.0f} um2), "
                  f"{low:.2f} to {high:.2f} after placement")

    halo = float(settings["macro_halo"])
    intruders = [name for name, cell in cells.items()
                 if any(overlaps(box_of(cell, macros), grown(box, halo - 1e-3)) for box in boxes.values())]
    report.result("macro keep-outs", not intruders,
                  f"{len(cells)} cells, within {halo} um of a macro: {intruders[:3] or 'none'}")

    strip = min(core[3] - box[3] for box in boxes.values())
    # A stacked macro stands on the one below it, at most the settings' gap above it
    tops = {round(box[3], 3) for box in boxes.values()}
    gap = float(settings.get("bank_gap", 0.0))
    floating = [name for name, box in boxes.items()
                if abs(box[1] - core[1]) > 1e-3 and not any(-1e-3 <= box[1] - top <= gap + 1e-3 for top in tops)]
    report.result("macros flush south", not floating,
                  f"standing off the south edge and over {gap} um off another macro: {floating or 'none'}")
    report.result("north strip", strip >= float(settings["north_strip_min"]) - 1e-3,
                  f"{strip:.2f} um above the macros, at least {settings['north_strip_min']}")

    check_orientation(report, blocks)
    by_wrapper = {}
    for name in blocks:
        by_wrapper[re.split(r"[./]", name.replace("\\", ""))[0]] = name
    faults = []
    for west, east, column in (("u_dict_b0_lo", "u_dict_b1_lo", "bank_column"),
                               ("u_dict_b0_hi", "u_dict_b1_hi", "bank_column"),
                               ("u_program", "u_bank_a", "combiner_column"),
                               ("u_program", "u_bank_b", "combiner_column")):
        if west not in by_wrapper or east not in by_wrapper:
            faults.append(f"{west} or {east} missing")
            continue
        first, second = blocks[by_wrapper[west]], blocks[by_wrapper[east]]
        gap = boxes[by_wrapper[east]][0] - boxes[by_wrapper[west]][2]
        if first["orient"] not in MIRRORED_Y or second["orient"] in MIRRORED_Y:
            faults.append(f"{west} and {east} do not face")
        elif abs(gap - float(settings[column])) > 0.06:
            faults.append(f"{west} and {east} {gap:.2f} um apart")
    report.result("facing pin edges", not faults, f"dictionary pairs and east macros: {faults or 'as planned'}")

    listed, _ = check_pin_order(report, design, settings["pin_order"].split(), "north", settings["pin_layer"])
    check_all_pins_placed(report, design, listed)

    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    lengths, _, problems = trace_chains(design, macros, count, limit)
    report.result("scan chains", not problems,
                  f"{count} chains of {lengths}, at most {limit}; {problems[:3] or 'all flops stitched'}; "
                  f"{spare_count(design, macros)}")

    check_layers(report, design, settings, limits)


def check_lane_tracks(report, design, macros, directions, lanes, lane_master):
    """Every signal pin of every lane on a track of the top's grid for its layer."""
    scale = design["scale"]
    die = design["die_dbu"]
    master = macros[lane_master]
    signal = [(pin, layer, rect) for pin, layer, rect in master["shapes"]
              if master["uses"].get(pin, "SIGNAL") not in ("POWER", "GROUND")]
    bare = sorted(master["pins"] - {pin for pin, _, _ in master["shapes"]})
    faults = [f"pins without a rectangle: {bare[:3]}"] if bare else []
    off_pitch = []
    off_track = []
    checked = {}
    for name, lane in sorted(lanes.items()):
        if lane["orient"] in ROTATED:
            faults.append(f"{name} is rotated")
            continue
        for pin, layer, rect in signal:
            axis = {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(directions.get(layer))
            grids = design["tracks"].get((layer, axis))
            if not grids:
                if f"no {axis} tracks on {layer}" not in faults:
                    faults.append(f"no {axis} tracks on {layer}")
                continue
            shape = placed_shape(lane, master["size"], rect, scale)
            doubled_centre = shape[0] + shape[2] if axis == "X" else shape[1] + shape[3]
            checked[(layer, axis)] = checked.get((layer, axis), 0) + 1
            if not on_track(doubled_centre, grids):
                off_track.append(f"{name}/{pin}")

    # A lane's own tracks start where the top's do, so its origin must sit whole pitches from the
    # die's origin along every vertical pin layer
    pitches = []
    for layer, axis in sorted(key for key in checked if key[1] == "X"):
        start, _, step = design["tracks"][(layer, axis)][0]
        pitches.append(f"{layer} {start} + k * {step}")
        off_pitch += [f"{name} x {round(lane['x'] * scale)}" for name, lane in sorted(lanes.items())
                      if (round(lane["x"] * scale) - die[0]) % step]
    counts = ", ".join(f"{count} {layer}" for (layer, _), count in sorted(checked.items()))
    vertical_only = all(axis == "X" for _, axis in checked)
    report.result("lane pins on tracks", bool(checked) and not faults and not off_track and not off_pitch,
                  f"{len(lanes)} lanes, {counts or 'no'} signal pin centres against tracks "
                  f"{', '.join(pitches) or 'none'} nm; off track: {off_track[:3] or 'none'}; origin x not whole "
                  f"pitches from the die's origin: {off_pitch[:3] or 'none'}; other faults: {faults[:3] or 'none'}; "
                  + ("y not checked, since the lane has no signal pin on a horizontal layer" if vertical_only
                     else "y checked by pin centres alone"))


def check_top(report, design, macros, directions, settings, limits):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result("top aspect", ASPECT_LOW <= width / height <= ASPECT_HIGH,
                  f"{width / height:.3f} to 1 ({width:.3f} x {height:.3f} um), {ASPECT_LOW} to {ASPECT_HIGH}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise CheckError("the limits give no die_area_um2 goal with a max")
    report.result("die area", width * height <= goals[0]["max"],
                  f"{width:.3f} x {height:.3f} = {width * height:.0f} um2, at most {goals[0]['max']}")

    blocks, cells = cell_groups(design, macros)
    placed = {name: component for name, component in design["components"].items() if name not in blocks}
    lanes = {name: block for name, block in blocks.items() if block["master"] == settings["lane_master"]}
    boxes = {name: box_of(lane, macros) for name, lane in lanes.items()}
    check_orientation(report, blocks)

    faults = []
    widest = 0.0
    for row, orient in (("lower_row", "N"), ("upper_row", "FS")):
        names = settings[row].split()
        missing = [name for name in names if name not in lanes]
        if missing:
            faults.append(f"{row} lacks {missing}")
            continue
        faults += [f"{name} is {lanes[name]['orient']}" for name in names if lanes[name]["orient"] != orient]
        ordered = sorted(names, key=lambda name: boxes[name][0])
        for west, east in zip(ordered, ordered[1:]):
            widest = max(widest, boxes[east][0] - boxes[west][2])
    limit = float(settings["channel_limit"])
    report.result("lane rows", not faults and widest <= limit + 1e-3,
                  f"lower row R0, upper row MX: {faults or 'as planned'}; widest channel {widest:.2f} um, "
                  f"at most {limit}")

    # Band and west column
    # The band runs between the rows over the whole die, and its area is counted east of the
    # column. The column runs from the core's west edge to the westmost lane, over the die's
    # height less the margins. Cells inside the column's box count to the column. Heights and
    # widths match the settings to within one database unit (1 nm).
    scale = design["scale"]
    lower_top = max(boxes[name][3] for name in settings["lower_row"].split())
    upper_bottom = min(boxes[name][1] for name in settings["upper_row"].split())
    margin_x = float(settings["lane_margin_x"])
    margin_y = float(settings["lane_margin_y"])
    west = min(box[0] for box in boxes.values())
    band = (die[0], lower_top, die[2], upper_bottom)
    column = (die[0] + margin_x, die[1] + margin_y, west, die[3] - margin_y)
    outside = [name for name, cell in placed.items()
               if not inside(box_of(cell, macros), band) and not inside(box_of(cell, macros), column)]
    band_cells = column_cells = 0.0
    for cell in cells.values():
        box = box_of(cell, macros)
        if inside(box, column):
            column_cells += area_of(box)
        elif inside(box, band):
            band_cells += area_of(box)
    band_area = (upper_bottom - lower_top) * (die[2] - west)
    column_area = area_of(column)

    band_height = float(settings["band_height"])
    report.result("band", abs(upper_bottom - lower_top - band_height) * scale <= 1 + 1e-6 and not outside,
                  f"{upper_bottom - lower_top:.3f} um high, settings {band_height:.3f}; {band_cells:.0f} um2 "
                  f"of cells ({band_cells / band_area:.3f} of it); outside the band and column: "
                  f"{outside[:3] or 'none'}")

    # Registers that drive or sample every dispatch slice stand in a box at the middle of the
    # band, centred between the lanes' outer edges and the rows, and leave the column
    middle_patterns = [tcl_pattern(pattern) for pattern in settings.get("middle_registers", "").split()]
    middle = {name for name in placed
              if any(pattern.match(name.replace("\\", "")) for pattern in middle_patterns)}
    if middle_patterns:
        east = max(box[2] for box in boxes.values())
        centre_x, centre_y = (west + east) / 2, (lower_top + upper_bottom) / 2
        half_w, half_h = float(settings["middle_width"]) / 2, float(settings["middle_height"]) / 2
        middle_box = (centre_x - half_w, centre_y - half_h, centre_x + half_w, centre_y + half_h)
        unmatched = [pattern for pattern in settings["middle_registers"].split()
                     if not any(tcl_pattern(pattern).match(name.replace("\\", "")) for name in placed)]
        away = sorted(name for name in middle if not inside(box_of(placed[name], macros), middle_box))
        report.result("band middle", bool(middle) and not unmatched and not away,
                      f"{len(middle)} registers and gates in the box of {2 * half_w:.2f} x {2 * half_h:.2f} um "
                      f"at ({centre_x:.3f}, {centre_y:.3f}); patterns matching nothing: {unmatched or 'none'}; "
                      f"outside the box: {away[:3] or 'none'}")

    modules = settings.get("column_modules", "").split()
    prefixes = tuple(f"{module}{mark}" for module in modules for mark in "./")
    members = [name for name in placed if name.replace("\\", "").startswith(prefixes) and name not in middle]
    strays = [name for name in members if not inside(box_of(placed[name], macros), column)]
    column_width = west - die[0] - margin_x
    expected = settings.get("column_width")
    if expected is None and not modules:
        # A floorplan without a column: the lanes start at the core's west edge
        report.result("west column", abs(column_width) * scale <= 1 + 1e-6 and column_cells == 0,
                      f"none in the settings; {column_width:.3f} um between the core's west edge and "
                      f"the lanes, {column_cells:.0f} um2 of cells there")
    else:
        width_fault = (f"settings {float(expected):.3f}" if expected is not None
                       else "settings give no column_width")
        report.result("west column", expected is not None and abs(column_width - float(expected)) * scale <= 1 + 1e-6
                      and bool(members) and not strays,
                      f"{column_width:.3f} um wide, {width_fault}; {column_cells:.0f} um2 of cells "
                      f"({column_cells / column_area if column_area > 0 else 0:.3f} of it); "
                      f"{len(members)} cells of {' '.join(modules) or 'no column_modules'}, outside the column: "
                      f"{strays[:3] or 'none'}")
    check_lane_tracks(report, design, macros, directions, lanes, settings["lane_master"])

    halo = float(settings["lane_halo"])
    depth = float(settings["slice_depth"])
    strays = []
    members = 0
    for lane in settings["lower_row"].split() + settings["upper_row"].split():
        number = re.search(r"(\d+)$", lane).group(1)
        prefixes = tuple(f"{module}{number}{mark}" for module in settings["slice_modules"].split() for mark in "./")
        box = boxes[lane]
        if lane in settings["lower_row"].split():
            strip = (box[0], lower_top + halo, box[2], lower_top + halo + depth)
        else:
            strip = (box[0], upper_bottom - halo - depth, box[2], upper_bottom - halo)
        for name, cell in cells.items():
            if name.replace("\\", "").startswith(prefixes):
                members += 1
                cell_box = box_of(cell, macros)
                if not (strip[0] - 1e-3 <= cell_box[0] and cell_box[2] <= strip[2] + 1e-3
                        and strip[1] - 1e-3 <= cell_box[1] and cell_box[3] <= strip[3] + 1e-3):
                    strays.append(name)
    report.result("lane slices", members > 0 and not strays,
                  f"{members} slice registers and gates beside their lanes; outside their strip: {strays[:3] or 'none'}")

    listed = set()
    for order, lanes_key in (("ingress_order", "ingress_lanes"), ("egress_order", "egress_lanes")):
        names, span = check_pin_order(report, design, settings[order].split(), "south", settings["south_layer"])
        listed |= names
        low = min(boxes[name][0] for name in settings[lanes_key].split())
        high = max(boxes[name][2] for name in settings[lanes_key].split())
        report.result(f"{order.split('_')[0]} span", low <= span[0] and span[1] <= high,
                      f"pins from {span[0]:.1f} to {span[1]:.1f} um, over {settings[lanes_key]} "
                      f"({low:.1f} to {high:.1f})")
    names, span = check_pin_order(report, design, settings["west_order"].split(), "west", settings["west_layer"])
    listed |= names
    report.result("west pins at band", lower_top <= span[0] and span[1] <= upper_bottom,
                  f"pins from {span[0]:.1f} to {span[1]:.1f} um, band {lower_top:.1f} to {upper_bottom:.1f}")
    check_all_pins_placed(report, design, listed)

    scan_lanes = settings["scan_lanes"].split()
    lane_chains = int(settings["scan_lane_chains"])
    limit = int(settings["scan_chain_limit"])
    # Repair may resize the lockup latches, so any drive of the cell's family counts
    family = re.match(r"[A-Z]+", settings["lockup_cell"]).group(0)
    lengths, crossed, problems = trace_chains(design, macros, len(scan_lanes) + 1, limit,
                                              family, settings["lane_master"])
    for k, lane in enumerate(scan_lanes + [None]):
        expected = [f"{lane}/scan_in[{j}]" for j in range(lane_chains)] if lane else []
        if crossed[k] != expected:
            problems.append(f"chain {k} passes {crossed[k][:2] or 'no lane'}, not {lane or 'no lane'} in order")
    report.result("scan chains", not problems,
                  f"{len(lengths)} chains of {lengths} top flops, at most {limit}, each through its lane's "
                  f"{lane_chains} chains; {problems[:3] or 'all flops stitched'}; {spare_count(design, macros)}")

    check_layers(report, design, settings, limits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="open list; a failing item listed there is reported as open")
    args = parser.parse_args()

    try:
        report = Report(read_pending(args.pending) if args.pending else ())
    except OSError as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        macros, directions = read_lefs(args.lef)
        design = read_def(args.def_file)
        print(f"check_floorplan: {args.def_file}")
        if args.level == "lane":
            check_lane(report, design, macros, settings, limits)
        else:
            check_top(report, design, macros, directions, settings, limits)
    except (CheckError, KeyError, OSError, ValueError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    opened = f", open: {' '.join(report.open)}" if report.open else ""
    verdict = "FAIL" if report.failures else ("OPEN" if report.open else "PASS")
    print(f"check_floorplan: {verdict}, {report.failures} failed{opened}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
