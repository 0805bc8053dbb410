#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_spares.py  Spare cell groups of a final database
# ---------------------------------------------------------------
"""Check the spare cells of one level's final database against its settings and the
spare map that its place stage wrote. With the patch record and the dont_touch flags of
a metal-only ECO, the spares that the patch used and the load pins that it moved are
checked as well, and the others must still be tied and unloaded.

A function cell counts as reached by a group when it is within the limit of every cell
of that group (Manhattan distance between origins), so that a fix may take any of them.
"""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

SETTINGS = ("spare_group", "spare_flop", "spare_tie_low", "spare_tie_high", "spare_gate_prefix",
            "spare_flop_prefix", "spare_limit", "clock_buffers", "clock_root_buffer")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

def read_settings(path):
    """The spare and clock settings of a level, read by a plain Tcl interpreter."""
    names = list(SETTINGS) + ["lane_master"]
    script = f"source {{{path}}}\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts \"{name} [regsub -all {{\\s+}} [string trim ${name}] {{ }}]\" }}\n"
        for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"settings {path}: no {', '.join(missing)}")
    return settings


def read_lefs(paths):
    """Class, size and pin directions of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


def read_def(path):
    """Die, units and placed components of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if words[0] != "-" or not place:
            raise CheckError(f"{path}: unplaced or unparsed component {' '.join(words[:3])}")
        components[words[1].replace("\\", "")] = {
            "master": words[2], "status": place.group(1),
            "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale, "orient": place.group(4)}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components where the section declares {section.group(1)}")
    return components


INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path, top):
    """Instances with their pin nets, the nets that assign statements join, and output ports."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path}: no module {top}")
    body = body.group(1)
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        instances[name.lstrip("\\").strip()] = {
            "master": cell, "pins": {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}}
    if not instances:
        raise CheckError(f"{path}: no instance in module {top}")
    assigned = set()
    for statement in re.findall(r"^\s*assign\s+(.*?);", body, re.M | re.S):
        assigned.update(word.lstrip("\\") for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement))
    outputs = set()
    for statement in re.findall(r"^\s*output\s+(.*?);", body, re.M | re.S):
        outputs.update(word.lstrip("\\") for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*", statement))
    return instances, assigned, outputs


def read_map(path):
    """The spare map of the place stage: instance, master and origin in um."""
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 5:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        spares[words[1]] = {"group": int(words[0]), "master": words[2], "x": float(words[3]), "y": float(words[4])}
    if not spares:
        raise CheckError(f"{path}: no spare in the map")
    return spares


def plain(name):
    return name.replace("\\", "").strip()


def read_def_nets(path):
    """Net of every component pin in the NETS section of a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    pins = {}
    net = None
    count = 0
    for line in section.group(2).splitlines():
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            net = plain(words[1])
            count += 1
            line = line.split(words[1], 1)[1]
        elif net is None:
            continue
        head = re.split(r"[+;]", line, maxsplit=1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if instance != "PIN":
                pins[(plain(instance), pin)] = net
        if len(head) > 1:
            net = None
    if count != int(section.group(1)):
        raise CheckError(f"{path}: {count} nets where the section declares {section.group(1)}")
    return pins


def read_patch(path):
    """Spares used, load pins moved and nets changed by a metal-only ECO."""
    patch = {"group": None, "spares": {}, "loads": [], "nets": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            match = re.fullmatch(r"#\s+spare group\s+(\S+)\s*", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            patch["group"] = match.group(1)
        elif words[0] == "spare" and len(words) >= 4 and all("=" in word for word in words[3:]):
            pins = dict(word.split("=", 1) for word in words[3:])
            patch["spares"][plain(words[1])] = {"master": words[2],
                                                "pins": {pin: plain(net) for pin, net in pins.items()}}
        elif words[0] == "load" and len(words) == 4 and "/" in words[1]:
            instance, _, pin = words[1].rpartition("/")
            patch["loads"].append((plain(instance), pin, plain(words[2]), plain(words[3])))
        elif words[0] == "net" and len(words) == 2:
            patch["nets"].append(plain(words[1]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if patch["group"] is None:
        raise CheckError(f"{path}: no spare group line")
    return patch


def read_flags(path):
    """dont_touch of cells and nets, keyed by kind and name."""
    flags = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] not in ("cell", "net") or words[2] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        flags[(words[0], plain(words[1]))] = words[2] == "1"
    if not flags:
        raise CheckError(f"{path}: no flag")
    return flags


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'}  {name:<22} {detail}")
        for problem in problems[:8]:
            print(f"      {problem}")
        if len(problems) > 8:
            print(f"      and {len(problems) - 8} more")
        self.failures += bool(problems)

    @staticmethod
    def note(text):
        print(f"      {text}")


def expected_group(settings):
    words = settings["spare_group"].split()
    if len(words) % 2:
        raise CheckError("spare_group is not a list of cells and counts")
    group = Counter()
    for cell, count in zip(words[0::2], words[1::2]):
        group[cell] += int(count)
    group[settings["spare_flop"]] += 1
    group[settings["spare_tie_low"]] += 1
    group[settings["spare_tie_high"]] += 1
    return group


def group_of(name, settings):
    for prefix in (settings["spare_gate_prefix"], settings["spare_flop_prefix"]):
        if name.startswith(prefix):
            match = re.match(r"(\d+)(?:_|$)", name[len(prefix):])
            if not match:
                raise CheckError(f"spare {name} has no group number")
            return int(match.group(1))
    return None


def check(args):
    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    components = read_def(args.definition)
    instances, assigned, outputs = read_netlist(args.netlist, args.top)
    spare_map = read_map(args.map)
    patch = read_patch(args.patch) if args.patch else None
    flags = read_flags(args.flags) if args.flags else None
    def_nets = read_def_nets(args.definition) if patch else {}
    used = set(patch["spares"]) if patch else set()
    report = Report()
    limit = float(settings["spare_limit"])
    tie_low = settings["spare_tie_low"]
    tie_high = settings["spare_tie_high"]
    flop_master = settings["spare_flop"]

    def pin_direction(master, pin):
        pins = macros.get(master, {}).get("pins", {})
        for name in (pin, f"{pin}[0]"):
            if name in pins:
                return pins[name]["direction"]
        raise CheckError(f"no LEF pin {master}/{pin}")

    # Spares of the database and of the netlist
    placed = {name: component for name, component in components.items() if group_of(name, settings) is not None}
    wired = {name: instance for name, instance in instances.items() if group_of(name, settings) is not None}
    groups = defaultdict(list)
    for name in placed:
        groups[group_of(name, settings)].append(name)
    flops = [name for name in placed if name.startswith(settings["spare_flop_prefix"])]
    print(f"check_spares: {args.definition} and {args.netlist}")
    print(f"      {len(groups)} groups, {len(placed) - len(flops)} spare gates and {len(flops)} spare flops")

    # Group contents
    problems = []
    if not groups:
        problems.append("no spare cell in the database")
    if set(placed) != set(wired):
        difference = sorted(set(placed) ^ set(wired))
        problems.append(f"{len(difference)} spares in only one of database and netlist, such as {difference[0]}")
    want = expected_group(settings)
    for index, names in sorted(groups.items()):
        have = Counter(placed[name]["master"] for name in names)
        if have != want:
            short = want - have
            extra = have - want
            problems.append(f"group {index}: short of {dict(short) or 'nothing'}, extra {dict(extra) or 'nothing'}")
        flop_names = [name for name in names if name.startswith(settings["spare_flop_prefix"])]
        if any(placed[name]["master"] != flop_master for name in flop_names) or \
                any(placed[name]["master"] == flop_master for name in names if name not in flop_names):
            problems.append(f"group {index}: the flip-flop does not carry the flop prefix alone")
    report.result("group contents", problems,
                  f"each group {sum(want.values())} cells: " + ", ".join(f"{count} {cell.split('_')[0]}" for cell, count in
                                                                          sorted(want.items())))

    # Places against the map
    problems = []
    for name, component in sorted(placed.items()):
        entry = spare_map.get(name)
        if entry is None:
            problems.append(f"{name} is not in the spare map")
        elif entry["master"] != component["master"]:
            problems.append(f"{name} is {component['master']}, the map says {entry['master']}")
        elif abs(entry["x"] - component["x"]) > 5e-4 or abs(entry["y"] - component["y"]) > 5e-4:
            problems.append(f"{name} stands at ({component['x']:.3f}, {component['y']:.3f}), "
                            f"the map says ({entry['x']:.3f}, {entry['y']:.3f})")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}, not FIXED")
    for name in sorted(set(spare_map) - set(placed)):
        problems.append(f"{name} of the map is not in the database")
    report.result("places", problems, f"{len(placed)} spares FIXED where the map of {args.map} puts them")

    # Loads and drivers of every net in the netlist
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, instance in instances.items():
        for pin, connection in instance["pins"].items():
            direction = pin_direction(instance["master"], pin)
            for net in re.findall(r"\\\S+|[^{},\s]+", connection):
                net = net.lstrip("\\")
                if direction == "OUTPUT":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
    def_pins = defaultdict(list)
    for (name, pin), net in def_nets.items():
        def_pins[net].append((name, pin))

    if patch:
        check_patch(report, patch, placed, wired, instances, components, def_nets, macros, flop_master)

    # Tied inputs
    problems = []
    tie_nets = {}
    for index, names in sorted(groups.items()):
        lows = [name for name in names if placed[name]["master"] == tie_low and name in wired]
        nets = [net for name in lows for pin, net in wired[name]["pins"].items()
                if net and pin_direction(tie_low, pin) == "OUTPUT"]
        if len(nets) != 1:
            problems.append(f"group {index}: no single tie-low net")
            continue
        tie_nets[index] = nets[0]
        for name in names:
            if name not in wired or name in used:
                continue
            master = wired[name]["master"]
            for pin, info in macros[master]["pins"].items():
                if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND") or \
                        (master == flop_master and pin == "CLK"):
                    continue
                net = wired[name]["pins"].get(pin, "")
                if net != nets[0]:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not on its group's tie-low {nets[0]}")
                if patch and def_nets.get((name, pin), "") != nets[0]:
                    problems.append(f"{name}/{pin} is on {def_nets.get((name, pin)) or 'no net'} in the DEF, "
                                    f"not on its group's tie-low {nets[0]}")
    if patch:
        report.result("tied inputs", problems, f"every input of the {len(placed) - len(used)} unused spares but "
                                               f"the flop clocks on its group's tie-low, in netlist and DEF")
    else:
        report.result("tied inputs", problems, "every spare input but the flop clocks on its group's tie-low")

    # Free outputs
    problems = []
    for name, instance in sorted(wired.items()):
        if name in used:
            continue
        index = group_of(name, settings)
        for pin, net in instance["pins"].items():
            if not net or pin_direction(instance["master"], pin) != "OUTPUT":
                continue
            allowed = set()
            if instance["master"] == tie_low and tie_nets.get(index) == net:
                allowed = {load for load in loads[net] if group_of(load[0], settings) == index}
            others = [load for load in loads[net] if load not in allowed]
            if others or net in assigned or net in outputs:
                what = f"{others[0][0]}/{others[0][1]}" if others else "a port or an assign"
                problems.append(f"{name}/{pin} drives {net}, which reaches {what}")
        if not patch:
            continue
        for pin, info in macros[instance["master"]]["pins"].items():
            net = def_nets.get((name, pin))
            if info["direction"] != "OUTPUT" or net is None:
                continue
            others = [load for load in def_pins[net] if load != (name, pin) and not
                      (instance["master"] == tie_low and tie_nets.get(index) == net and
                       group_of(load[0], settings) == index)]
            if others:
                problems.append(f"{name}/{pin} drives {net} in the DEF, which reaches {others[0][0]}/{others[0][1]}")
    if patch:
        report.result("free outputs", problems, f"no output of the {len(placed) - len(used)} unused spares has a "
                                                f"load in netlist or DEF; each tie-low reaches its own group only")
    else:
        report.result("free outputs", problems, "no spare output has a load; each tie-low reaches its own group only")

    # Spare flops on the built tree
    # A flop's clock net must be driven by a buffer of the tree, and the tree above that buffer
    # must clock registers of the function. The tree builder may give a few spare flops a leaf
    # of their own, which is counted.
    problems = []
    buffers = set(settings["clock_buffers"].split()) | {settings["clock_root_buffer"]}

    def clock_buffer(net):
        sources = drivers.get(net, [])
        if len(sources) == 1 and instances[sources[0][0]]["master"] in buffers:
            return sources[0][0]
        return None

    def function_registers(net):
        return [load for load in loads.get(net, [])
                if load[1] == "CLK" and group_of(load[0], settings) is None
                and {"D", "SI"} & set(macros[instances[load[0]]["master"]]["pins"])]

    def tree_registers(net):
        """Function registers below the root of the tree that a net belongs to."""
        for _ in range(64):
            buffer = clock_buffer(net)
            if buffer is None:
                break
            net = instances[buffer]["pins"].get("A", "")
        count, work, seen = 0, [net], set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            count += len(function_registers(net))
            for name, pin in loads.get(net, []):
                if instances[name]["master"] in buffers:
                    work.extend(value for key, value in instances[name]["pins"].items()
                                if pin_direction(instances[name]["master"], key) == "OUTPUT")
        return count

    shared = 0
    leaves = set()
    for name in sorted(flops):
        if name not in wired:
            continue
        net = wired[name]["pins"].get("CLK", "")
        buffer = clock_buffer(net)
        if buffer is None:
            sources = drivers.get(net, [])
            driver = f"{sources[0][0]} ({instances[sources[0][0]]['master']})" if sources else "no cell"
            problems.append(f"{name}/CLK is on {net or 'no net'}, driven by {driver}, not by a clock buffer")
        elif tree_registers(net) == 0:
            problems.append(f"{name}/CLK is on {net}, in a tree that clocks no register of the function")
        else:
            leaves.add(net)
            shared += bool(function_registers(net))
    report.result("flops on the tree", problems,
                  f"{len(flops)} spare flops on {len(leaves)} leaf nets of the function's trees, "
                  f"{shared} of them on a leaf with function registers")

    # Reach of the groups
    problems = []
    function = [(component["x"], component["y"], name) for name, component in components.items()
                if name not in placed and macros.get(component["master"], {}).get("class") == "CORE"]
    if not function:
        problems.append("no function cell in the database")
    worst = (0.0, "")
    if function and groups:
        points = numpy.array([(x, y) for x, y, _ in function])
        nearest = numpy.full(len(points), numpy.inf)
        for names in groups.values():
            members = numpy.array([(placed[name]["x"], placed[name]["y"]) for name in names])
            farthest = numpy.zeros(len(points))
            for mx, my in members:
                farthest = numpy.maximum(farthest, numpy.abs(points[:, 0] - mx) + numpy.abs(points[:, 1] - my))
            nearest = numpy.minimum(nearest, farthest)
        at = int(numpy.argmax(nearest))
        worst = (float(nearest[at]), function[at][2])
        for index in numpy.flatnonzero(nearest > limit)[:50]:
            problems.append(f"{function[index][2]} at ({function[index][0]:.3f}, {function[index][1]:.3f}) is "
                            f"{nearest[index]:.1f} um from the farthest cell of its nearest group")
    report.result("reach", problems,
                  f"{len(function)} function cells, the farthest {worst[0]:.1f} um from a group ({worst[1]}), "
                  f"limit {limit:g} um")

    # Channels between partitions
    lane_master = settings.get("lane_master")
    if lane_master:
        problems = []
        if lane_master not in macros:
            raise CheckError(f"no LEF of {lane_master}")
        width, height = macros[lane_master]["size"]
        lanes = []
        for name, component in components.items():
            if component["master"] == lane_master:
                swap = component["orient"] in ("E", "W", "FE", "FW")
                lanes.append((component["x"], component["y"], component["x"] + (height if swap else width),
                              component["y"] + (width if swap else height), name))
        if not lanes:
            problems.append(f"no {lane_master} in the database")
        keepouts = [lane[:4] for lane in lanes]
        for lx, ly, ux, uy, name in lanes:
            east = [other for other in lanes if other[1] == ly and other[0] >= ux]
            if east:
                other = min(east, key=lambda lane: lane[0])
                keepouts.append((ux, ly, other[0], uy))
        for name, component in sorted(placed.items()):
            w, h = macros[component["master"]]["size"]
            for lx, ly, ux, uy in keepouts:
                if component["x"] < ux and component["x"] + w > lx and component["y"] < uy and component["y"] + h > ly:
                    problems.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) stands in a channel "
                                    f"or over a partition")
                    break
        report.result("no channel", problems,
                      f"{len(lanes)} partitions and {len(keepouts) - len(lanes)} channels between them hold no spare")

    if patch:
        free_cells(report, patch, groups, placed, used, tie_low)
    if flags:
        check_flags(report, flags, patch, placed, tie_nets, settings)

    print(f"spare map: {'PASS' if not report.failures else 'FAIL'}")
    return report.failures == 0


# ---------------------------------------------------------------
# Metal-only ECO
# ---------------------------------------------------------------

def short(master):
    return master.split("_")[0]


def check_patch(report, patch, placed, wired, instances, components, def_nets, macros, flop_master):
    """Used spares on the patch's nets, and moved load pins on theirs, in netlist and DEF."""
    patch_nets = set(patch["nets"])
    problems = []
    for name, entry in patch["spares"].items():
        if name not in placed or name not in wired:
            problems.append(f"{name} of the patch is not a spare of the database and the netlist")
            continue
        for where, master in (("netlist", wired[name]["master"]), ("DEF", placed[name]["master"])):
            if master != entry["master"]:
                problems.append(f"{name} is {master} in the {where}, the patch says {entry['master']}")
        signals = {pin for pin, info in macros.get(entry["master"], {}).get("pins", {}).items()
                   if info["use"] not in ("POWER", "GROUND")}
        if set(entry["pins"]) != signals:
            problems.append(f"{name}: the patch names pins {' '.join(sorted(entry['pins']))}, "
                            f"the cell has {' '.join(sorted(signals))}")
        for pin, net in sorted(entry["pins"].items()):
            # A spare flop keeps its clock on the tree, which the patch does not change
            clock = entry["master"] == flop_master and pin == "CLK"
            if net not in patch_nets and not clock:
                problems.append(f"{name}/{pin}: {net} is not among the patch's nets")
            for where, found in (("netlist", wired[name]["pins"].get(pin)), ("DEF", def_nets.get((name, pin)))):
                if found != net:
                    problems.append(f"{name}/{pin} is on {found or 'no net'} in the {where}, not on {net}")
    count = len(patch["spares"])
    report.result("used spares", problems, f"{count} spare{'' if count == 1 else 's'} of group {patch['group']} on the "
                                           f"patch's nets, in netlist and DEF" if count else "no spare used")
    for name, entry in patch["spares"].items():
        pins = " ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
        report.note(f"{name:<24} {short(entry['master']):<10} {pins}")

    problems = []
    for instance, pin, old, new in patch["loads"]:
        if instance in placed:
            problems.append(f"{instance}/{pin} is a spare, not a load of the function")
        if instance not in instances or instance not in components:
            problems.append(f"{instance} of the patch is not in the netlist and the DEF")
            continue
        for net in (old, new):
            if net not in patch_nets:
                problems.append(f"{instance}/{pin}: {net} is not among the patch's nets")
        for where, found in (("netlist", instances[instance]["pins"].get(pin)), ("DEF", def_nets.get((instance, pin)))):
            if found == old:
                problems.append(f"{instance}/{pin} is still on {old} in the {where}, not on {new}")
            elif found != new:
                problems.append(f"{instance}/{pin} is on {found or 'no net'} in the {where}, not on {new}")
    report.result("moved loads", problems, f"{len(patch['loads'])} load pin{'' if len(patch['loads']) == 1 else 's'} "
                                           f"of the function on the patch's nets and off the old ones, in netlist and DEF")
    for instance, pin, old, new in patch["loads"]:
        report.note(f"{instance}/{pin:<16} {old} -> {new}")


def free_cells(report, patch, groups, placed, used, tie_low):
    """Free spares by cell in each group, the group's tie-low left out, and the used ones named."""
    free = Counter()
    alike = defaultdict(list)
    for index, names in sorted(groups.items()):
        cells = Counter(short(placed[name]["master"]) for name in names
                        if name not in used and placed[name]["master"] != tie_low)
        free += cells
        taken = [f"{name} ({short(placed[name]['master'])})" for name in sorted(names) if name in used]
        line = " ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        alike[line + (f", used {' '.join(taken)}" if taken else "")].append(index)
    report.result("free cells", [], f"{sum(free.values())} free spares in {len(groups)} groups, {len(used)} used: "
                                    + ", ".join(f"{count} {cell}" for cell, count in sorted(free.items())))
    for line, indexes in sorted(alike.items(), key=lambda item: item[1][0]):
        report.note(f"{'group' if len(indexes) == 1 else 'groups'} {ranges(indexes)}: {line}")


def ranges(numbers):
    """Sorted group numbers as runs: 0 to 9, 11 to 21."""
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in runs)


def check_flags(report, flags, patch, placed, tie_nets, settings):
    """dont_touch of every spare gate and tie net, and of the patch's nets."""
    problems = []
    gates = sorted(name for name in placed if name.startswith(settings["spare_gate_prefix"]))
    for kind, names in (("cell", gates), ("net", sorted(set(tie_nets.values())))):
        for name in names:
            if (kind, name) not in flags:
                problems.append(f"{kind} {name} is not in the flags file")
            elif not flags[(kind, name)]:
                problems.append(f"{kind} {name} has lost dont_touch")
    patch_nets = patch["nets"] if patch else []
    held = [name for name in patch_nets if flags.get(("net", name))]
    loose = [name for name in patch_nets if name not in held]
    for name in patch_nets:
        if ("net", name) not in flags:
            problems.append(f"net {name} of the patch is not in the flags file")
    report.result("dont_touch flags", problems, f"every one of {len(gates)} spare gates and {len(tie_nets)} tie nets "
                                                f"flagged; {len(held)} of {len(patch_nets)} patch nets flagged")
    if patch_nets:
        report.note(f"patch nets flagged: {' '.join(held) or 'none'}")
        report.note(f"patch nets not flagged: {' '.join(loose) or 'none'}")
    others = sorted(name for kind, name in flags if kind == "cell" and name not in placed)
    if others:
        report.note("other cells: " + " ".join(f"{name}={int(flags[('cell', name)])}" for name in others))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--settings", required=True, help="layout settings of the level")
    parser.add_argument("--map", required=True, help="spare map written at placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of cells, macros and partitions")
    parser.add_argument("--patch", help="spares used, load pins moved and nets changed by a metal-only ECO")
    parser.add_argument("--flags", help="dont_touch of the spare gates, tie nets and patch nets after the ECO")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL  error: {error}")
        print("spare map: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
