#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_cases.py  Bad copies of a final database for the spare check
# ---------------------------------------------------------------
"""Write copies of a final DEF, netlist and spare map, each with one fault that the spare
check must find. Every copy goes into a folder of its own under --out. Given the patch
record and flags of a metal-only ECO, the copies carry faults of the patch instead."""

import argparse
import re
import shutil
import sys
from pathlib import Path

import numpy


class CaseError(Exception):
    pass


def replace_once(text, pattern, replacement, what, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise CaseError(f"{what}: not found")
    return changed


def instance_statement(netlist, name):
    """Start and end of one instance statement of the netlist."""
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\(.*?\)\s*;", netlist, re.M | re.S)
    if not match:
        raise CaseError(f"no instance {name} in the netlist")
    return match.start(), match.end()


def write_case(out, name, definition, netlist, spare_map, patch=None, flags=None):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "final.def").write_text(definition)
    (folder / "final.v").write_text(netlist)
    (folder / "spares.txt").write_text(spare_map)
    if patch is not None:
        (folder / "eco.patch").write_text(patch)
        (folder / "eco.flags").write_text(flags)


# ---------------------------------------------------------------
# Faults of a metal-only ECO
# ---------------------------------------------------------------
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


def plain(name):
    return name.replace("\\", "")


def reconnect(netlist, name, pin, net):
    """The netlist with one pin of one instance on another net."""
    start, end = instance_statement(netlist, plain(name))
    statement = replace_once(netlist[start:end], rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", f"{name}/{pin}")
    return netlist[:start] + statement + netlist[end:]


def move_def_pin(definition, name, pin, net):
    """The DEF with one component pin taken off its net and put on another."""
    connection = f" ( {name} {pin} )"
    if definition.count(connection) != 1:
        raise CaseError(f"{name}/{pin}: {definition.count(connection)} connections in the DEF, one expected")
    definition = definition.replace(connection, "")
    return replace_once(definition, rf"(^\s*- {re.escape(net)})( )", lambda m: m.group(1) + connection + m.group(2),
                        f"DEF net {net}", re.M)


def eco_cases(args, definition, netlist, spare_map):
    patch = Path(args.patch).read_text()
    flags = Path(args.flags).read_text()
    spares = [line.split() for line in patch.splitlines() if line.startswith("spare ")]
    loads = [line.split() for line in patch.splitlines() if line.startswith("load ")]
    if not spares or not loads:
        raise CaseError(f"{args.patch} names no used spare or no moved load")
    used = {words[1] for words in spares}

    # A used spare's input back on its group's tie
    name, pins = spares[0][1], dict(word.split("=", 1) for word in spares[0][3:])
    pin = next(pin for pin in pins if pin not in OUTPUTS)
    tie_low = re.sub(r"_\d+$", "_tie_low", name)
    tie_net = re.search(rf"\b{re.escape(tie_low)}\s*\(\s*\.L\(\s*(\S+?)\s*\)", netlist).group(1)
    write_case(args.out, "retied", move_def_pin(definition, name, pin, tie_net),
               reconnect(netlist, name, pin, tie_net), spare_map, patch, flags)
    retied = f"{name}/{pin} on {tie_net}"

    # The moved load pin left on its old net
    load, old = loads[0][1], loads[0][2]
    instance, pin = load.rsplit("/", 1)
    write_case(args.out, "unmoved", move_def_pin(definition, instance, pin, old),
               reconnect(netlist, instance, pin, old), spare_map, patch, flags)
    unmoved = f"{load} on {old}"

    # An unused spare of the same group that drives another input of the load's cell
    group = re.search(r"_(\d+)_\w+$", name).group(1)
    free = next(row[1] for row in (line.split() for line in spare_map.splitlines() if line.strip() and
                                   not line.startswith("#"))
                if row[0] == group and len(row) == 5 and "_tie_" not in row[1] and row[1] not in used)
    start, end = instance_statement(netlist, plain(instance))
    other = next(found for found in re.findall(r"\.(\w+)\(", netlist[start:end])
                 if found != pin and found not in OUTPUTS)
    case_net = "spare_case_load"
    loaded = reconnect(netlist, instance, other, case_net)
    start, end = instance_statement(loaded, free)
    statement = replace_once(loaded[start:end], rf"({re.escape(free)}\s*\()",
                             lambda m: f"{m.group(1)}.Y({case_net}),\n    ", "free spare")
    loaded = loaded[:start] + statement + loaded[end:]
    connection = f" ( {instance} {other} )"
    if definition.count(connection) != 1:
        raise CaseError(f"{instance}/{other}: not one connection in the DEF")
    loaded_def = definition.replace(connection, "")
    count = int(re.search(r"^NETS (\d+) ;", loaded_def, re.M).group(1))
    loaded_def = replace_once(loaded_def, r"^NETS \d+ ;", f"NETS {count + 1} ;", "NETS", re.M)
    loaded_def = replace_once(loaded_def, r"^END NETS",
                              f"    - {case_net} ( {free} Y ){connection} + USE SIGNAL ;\nEND NETS", "END NETS", re.M)
    write_case(args.out, "loaded", loaded_def, loaded, spare_map, patch, flags)

    # A used spare gate that lost dont_touch
    untouched = replace_once(flags, rf"^(cell\s+{re.escape(name)}\s+)1\s*$", r"\g<1>0", f"flag of {name}", re.M)
    write_case(args.out, "untouched", definition, netlist, spare_map, patch, untouched)
    print(f"spare_cases: 4 ECO cases in {args.out}: retied {retied}, unmoved {unmoved}, "
          f"loaded {free}/Y onto {instance}/{other}, untouched {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", help="patch record of a metal-only ECO")
    parser.add_argument("--flags", help="dont_touch flags of a metal-only ECO")
    args = parser.parse_args()
    if bool(args.patch) != bool(args.flags):
        parser.error("--patch and --flags go together")

    try:
        definition = Path(args.definition).read_text()
        netlist = Path(args.netlist).read_text()
        spare_map = Path(args.map).read_text()
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M).group(1))
        rows = [line.split() for line in spare_map.splitlines() if line.strip() and not line.startswith("#")]
        group = rows[0][0]
        members = [row for row in rows if row[0] == group]
        gate = next(row[1] for row in members if "_tie_" not in row[1] and len(row) == 5)
        flop = next(row[1] for row in members if len(row) == 6)
        tie_net = re.search(rf"{re.escape(gate)}\s*\(\s*\.\w+\(\s*(\S+?)\s*\)", netlist).group(1)
        if args.out.exists():
            shutil.rmtree(args.out)
        if args.patch:
            eco_cases(args, definition, netlist, spare_map)
            return 0

        # A group short of a cell
        start, end = instance_statement(netlist, gate)
        short_netlist = netlist[:start] + netlist[end:]
        short_def = replace_once(definition, rf"^\s*- {re.escape(gate)} \S+ .*?;\n", "", gate, re.M)
        count = int(re.search(r"^COMPONENTS (\d+) ;", short_def, re.M).group(1))
        short_def = replace_once(short_def, r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", "COMPONENTS", re.M)
        write_case(args.out, "short", short_def, short_netlist, spare_map)

        # A spare moved by four sites
        moved = replace_once(definition, rf"(^\s*- {re.escape(gate)} \S+ .*?\( )(-?\d+)( -?\d+ \))",
                             lambda m: f"{m.group(1)}{int(m.group(2)) + 216}{m.group(3)}", gate, re.M)
        write_case(args.out, "moved", moved, netlist, spare_map)

        # A spare input off its tie-low
        start, end = instance_statement(netlist, gate)
        statement = replace_once(netlist[start:end], rf"\(\s*{re.escape(tie_net)}\s*\)", "()", "tied input")
        write_case(args.out, "untied", definition, netlist[:start] + statement + netlist[end:], spare_map)

        # A spare output that drives a register's D net
        register_d = re.search(r"^\s*(?:SDF|DFF)\w*\s+\\?(?!spare_)\S+\s*\((?:[^;]*?)\.D\(\s*([^()\s]+)\s*\)",
                               netlist, re.M | re.S)
        if not register_d:
            raise CaseError("no register D net in the netlist")
        start, end = instance_statement(netlist, gate)
        output_pin = "Y"
        statement = replace_once(netlist[start:end], rf"({re.escape(gate)}\s*\()",
                                 lambda m: f"{m.group(1)}.{output_pin}({register_d.group(1)}),\n    ", "loaded")
        write_case(args.out, "loaded", definition, netlist[:start] + statement + netlist[end:], spare_map)

        # A spare flop whose clock is tied, off the tree
        start, end = instance_statement(netlist, flop)
        statement = replace_once(netlist[start:end], r"\.CLK\(\s*[^()]*?\s*\)", f".CLK({tie_net})", "flop clock")
        write_case(args.out, "untimed", definition, netlist[:start] + statement + netlist[end:], spare_map)

        # A function cell at the point of the die farthest from every group
        die = [int(value) / scale for value in re.search(
            r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", definition, re.M).groups()]
        groups = {}
        for row in rows:
            groups.setdefault(row[0], []).append((float(row[3]), float(row[4])))
        xs, ys = numpy.meshgrid(numpy.arange(die[0], die[2], 1.0), numpy.arange(die[1], die[3], 1.0))
        points = numpy.column_stack([xs.ravel(), ys.ravel()])
        nearest = numpy.full(len(points), numpy.inf)
        for spots in groups.values():
            farthest = numpy.zeros(len(points))
            for sx, sy in spots:
                farthest = numpy.maximum(farthest, numpy.abs(points[:, 0] - sx) + numpy.abs(points[:, 1] - sy))
            nearest = numpy.minimum(nearest, farthest)
        at = int(numpy.argmax(nearest))
        if nearest[at] <= args.limit + 1.0:
            raise CaseError(f"no point of the die is farther than {args.limit + 1.0:g} um from every group")
        x, y = (round(value * scale) for value in points[at])
        far = replace_once(definition, r"(^\s*- (?!spare_)\S+ (?:SDF|DFF)\w* .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                           lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", "a placed register", re.M)
        write_case(args.out, "far", far, netlist, spare_map)
        print(f"spare_cases: 6 cases in {args.out}, group {group}, gate {gate}, flop {flop}, "
              f"far point ({points[at][0]:.1f}, {points[at][1]:.1f}) {nearest[at]:.1f} um from every group")
    except (OSError, AttributeError, StopIteration, CaseError) as error:
        print(f"spare_cases: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
