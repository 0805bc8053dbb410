#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_revision.py  Revision ties and their wires in a top layout
# ---------------------------------------------------------------
"""Check the revision field of a top netlist and its placed DEF.

Bits 7:0 of the ID register are wires from two tie cells, so that a later revision
is a change of metal alone. The check reads the revision parameter from its RTL, and
requires from the flat netlist and the DEF of the same stage that both ties stand
under the wrapper's instance names, that each revision bit reaches the register
file's read data register through a gate input of its own, fed by the high tie for
a bit that is 1 and by the low tie for a bit that is 0, and that both ties are placed
inside the west column and belong to its group.
"""

import argparse
import re
import sys

TIES = {
    "high": ("u_tie_high", "TIEHIx1_ASAP7_75t_R", "H"),
    "low":  ("u_tie_low",  "TIELOx1_ASAP7_75t_R", "L"),
}
OUTPUTS    = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "CK"}
INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PARAMETER  = re.compile(r"parameter\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F_]+)")
BITS       = 8
MAX_DEPTH  = 16


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_revision(path):
    with open(path) as stream:
        match = PARAMETER.search(stream.read())
    if not match:
        raise CheckError(f"{path}: no 8-bit REVISION parameter")
    return int(match.group(1).replace("_", ""), 16)


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^module\s", text, re.M):
        raise CheckError(f"{path}: no module")
    cells, loads, drivers = {}, {}, {}
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise CheckError(f"{path}: no cell read")
    return cells, loads, drivers


def sequential(connections):
    return any(pin in CLOCK_PINS for pin in connections)


# Registers whose D pin a load pin reaches through logic, by name
def reached_registers(cells, loads, start, start_pin):
    if sequential(cells[start][1]):
        return {start} if start_pin == "D" else set()
    reached = set()
    front = [start]
    seen = {start}
    for _ in range(MAX_DEPTH):
        following = []
        for name in front:
            master, connections = cells[name]
            for pin, net in connections.items():
                if pin not in OUTPUTS:
                    continue
                for load, load_pin in loads.get(net, []):
                    load_connections = cells[load][1]
                    if sequential(load_connections):
                        if load_pin == "D":
                            reached.add(load)
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        if not following:
            return reached
        front = following
    raise CheckError(f"the logic after {start} is deeper than {MAX_DEPTH} gates")


def register_bit(name, register):
    match = re.match(re.escape(register) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[plain(match.group(1))] = (match.group(2), place.groups() if place else None)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            regions[match.group(1)] = [tuple(map(int, box)) for box in boxes]
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            members = match.group(2).split("+")[0].split()
            groups[match.group(1)] = {plain(member) for member in members}
    return int(units.group(1)), components, regions, groups


def read_sizes(paths, masters):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for master in masters:
            match = re.search(r"^MACRO\s+" + re.escape(master) + r"\s*$(.*?)^END\s+" + re.escape(master),
                              text, re.S | re.M)
            if match:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
                if size:
                    sizes[master] = (float(size.group(1)), float(size.group(2)))
    missing = [master for master in masters if master not in sizes]
    if missing:
        raise CheckError("no LEF size for " + ", ".join(missing))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat top netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same stage")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--rtl", default="rtl/peu_revision.sv", help="RTL that holds the revision parameter")
    parser.add_argument("--wrapper", default="u_reg_file.u_revision")
    parser.add_argument("--register", default="u_reg_file.core_rdata")
    parser.add_argument("--region", default="west_column")
    parser.add_argument("--group", default="west_column_group")
    args = parser.parse_args()

    print(f"check_revision: {args.netlist}, {args.def_file}")
    try:
        revision = read_revision(args.rtl)
        cells, loads, drivers = read_netlist(args.netlist)
        units, components, regions, groups = read_def(args.def_file)
        sizes = read_sizes(args.lef, [master for _, master, _ in TIES.values()])
    except (OSError, CheckError) as error:
        print(f"FAIL  error: {error}")
        return 1

    failed = 0

    def report(ok, item, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {item:16s} {text}")

    # Ties in the netlist
    tie_nets = {}
    for level, (leaf, master, pin) in TIES.items():
        name = f"{args.wrapper}.{leaf}"
        if name not in cells:
            report(False, f"tie {level}", f"{name} is missing from the netlist")
            continue
        found, connections = cells[name]
        net = connections.get(pin)
        ok = found == master and bool(net) and drivers.get(net) == [(name, pin)]
        report(ok, f"tie {level}", f"{name} {found} drives {net or 'no net'}"
               + ("" if ok else f", expected {master} alone on its net"))
        if ok:
            tie_nets[level] = net

    # One gate input for each bit, on the tie of the bit's value
    bit_loads = {index: [] for index in range(BITS)}
    try:
        for level, net in tie_nets.items():
            for load, load_pin in loads.get(net, []):
                registers = reached_registers(cells, loads, load, load_pin)
                bits = sorted({register_bit(register, args.register) for register in registers} - {None})
                if len(bits) != 1 or len(registers) != 1:
                    report(False, f"tie {level} load", f"{load}/{load_pin} reaches "
                           + (", ".join(sorted(registers)) or "no register"))
                    continue
                bit_loads[bits[0]].append((level, f"{load}/{load_pin}"))
    except CheckError as error:
        report(False, "read logic", str(error))
    for index in range(BITS):
        want = "high" if revision >> index & 1 else "low"
        found = bit_loads[index]
        ok = len(found) == 1 and found[0][0] == want
        shown = ", ".join(f"{pin} on the {level} tie" for level, pin in found) or "no tie"
        report(ok, f"bit {index}", f"{args.register}[{index}] takes {shown}; expected the {want} tie")

    # Placement in the west column
    boxes = regions.get(args.region, [])
    members = groups.get(args.group, set())
    if not boxes:
        report(False, "column", f"no region {args.region} in the DEF")
    for level, (leaf, master, _) in TIES.items():
        name = f"{args.wrapper}.{leaf}"
        if name not in components:
            report(False, f"place {level}", f"{name} is missing from the DEF")
            continue
        found, place = components[name]
        if found != master or place is None:
            report(False, f"place {level}", f"{name} {found} is not placed")
            continue
        status, x, y, orientation = place
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        inside = any(left <= x and x + width <= right and bottom <= y and y + height <= top
                     for left, bottom, right, top in boxes)
        member = name in members
        report(inside and member, f"place {level}",
               f"{name} {status} at ({x / units:.3f}, {y / units:.3f}) um, "
               f"{'inside' if inside else 'outside'} {args.region}, "
               f"{'in' if member else 'not in'} {args.group}")

    print(f"check_revision: revision 0x{revision:02x}, {'FAIL' if failed else 'PASS'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
