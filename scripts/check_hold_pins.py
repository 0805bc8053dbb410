#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_hold_pins.py  No buffer on the D pins kept clean of hold repair
# ---------------------------------------------------------------
"""Check a final top netlist: the D pin of every register that the settings keep clean
of hold repair (hold_clean_registers) must not be driven by a buffer or delay cell.

Hold is taken at its cause, not by padding the D pins where a late select arrives
(Plan review findings, R19). The check reads the flat gate-level netlist of the top,
finds the registers by the patterns of the settings, and names the driver of each
register's D net. It fails when no register matches a pattern, when a D net has no
driver in the netlist, or when a driver is a buffer or delay cell.
"""

import argparse
import fnmatch
import re
import sys

# Buffer and delay cells of the cell library: a hold buffer is one of these
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
OUTPUTS     = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION  = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class CheckError(Exception):
    pass


def read_patterns(path):
    """The hold_clean_registers list of a layout settings file."""
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+hold_clean_registers\s+\{(.*)\}\s*$", line)
            if match:
                patterns = match.group(1).split()
                if not patterns:
                    raise CheckError(f"{path}: hold_clean_registers is empty")
                return patterns
    raise CheckError(f"{path}: no hold_clean_registers line")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^module\s", text, re.M):
        raise CheckError(f"{path}: no module")
    drivers, registers = {}, {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = dict(CONNECTION.findall(pins))
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = (cell, name)
        if "D" in connections and ("CLK" in connections or "CK" in connections):
            registers[name] = (cell, connections["D"])
    if not registers:
        raise CheckError(f"{path}: no register read")
    return drivers, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final top netlist")
    parser.add_argument("--settings", required=True, help="top layout settings (Tcl)")
    args = parser.parse_args()

    try:
        patterns = read_patterns(args.settings)
        drivers, registers = read_netlist(args.netlist)
    except (OSError, CheckError) as error:
        print(f"FAIL  error: {error}")
        return 1

    failed = 0
    print(f"check_hold_pins: {args.netlist}")
    for pattern in patterns:
        # Register names keep the module path with dots, plus a suffix of the synthesis
        matched = sorted(name for name in registers if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            print(f"FAIL  {pattern:24s} no register matches")
            failed += 1
            continue
        kinds, buffered, undriven = {}, [], []
        for name in matched:
            cell, net = registers[name]
            driver = drivers.get(net)
            if driver is None:
                undriven.append(name)
                continue
            kinds[driver[0]] = kinds.get(driver[0], 0) + 1
            if BUFFER_CELL.match(driver[0]):
                buffered.append(f"{name} by {driver[1]} ({driver[0]})")
        bad = buffered or undriven
        state = "FAIL" if bad else "PASS"
        failed += bool(bad)
        shown = ", ".join(buffered[:4]) if buffered else "none"
        print(f"{state}  {pattern:24s} {len(matched)} registers; D driven by a buffer or delay cell: "
              f"{len(buffered)} ({shown}); D without a driver: {len(undriven)}")
        top = sorted(kinds.items(), key=lambda item: -item[1])[:4]
        print("      drivers: " + ", ".join(f"{cell} {count}" for cell, count in top))
    print(f"check_hold_pins: {'FAIL' if failed else 'PASS'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
