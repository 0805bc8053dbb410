#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_cells.py  Withdrawn cells and threshold mix per level
# ---------------------------------------------------------------
"""Check netlists and placed databases against the restricted cell list."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
THRESHOLDS     = ("RVT", "LVT", "SLVT")
SHOWN          = 20
# Spare cells are held to the list like any cell, and counted apart from the function
SPARE_PREFIXES = ("spare_cell_", "spare_flop_")


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"{path}: unreadable ({error})")


# ---------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------

LEXEME = re.compile(r'\\\S+|"(?:[^"\\]|\\.)*"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[^\\"/(]+|.', re.S)
SKIPPED = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
           "assign", "parameter", "localparam", "defparam", "genvar", "timescale"}
NAME = r"(?:[A-Za-z_][\w$]*|\x00\d+\x00)"
INSTANCE_HEAD = re.compile(rf"\s*({NAME})\s*(#\s*\()?", re.S)
INSTANCE_NAME = re.compile(rf"\s*({NAME})\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\(", re.S)


def clean(text):
    """Drops comments and attributes, and puts placeholders for escaped names."""
    escaped = []
    pieces = []
    for match in LEXEME.finditer(text):
        lexeme = match.group()
        if lexeme.startswith("\\"):
            escaped.append(lexeme[1:])
            pieces.append(f" \x00{len(escaped) - 1}\x00 ")
        elif lexeme.startswith(("//", "/*", "(*")):
            pieces.append(" ")
        else:
            pieces.append(lexeme)
    return "".join(pieces), escaped


def parse_instances(statement):
    """Returns (type, [(name, count)]) of one instance statement, or None if it is none."""
    head = INSTANCE_HEAD.match(statement)
    if not head:
        return None
    position = head.end()
    if head.group(2):
        position = balanced_end(statement, position)
    found = []
    while True:
        named = INSTANCE_NAME.match(statement, position)
        if not named:
            return None
        count = 1
        if named.group(2):
            count = abs(int(named.group(3)) - int(named.group(4))) + 1
        position = balanced_end(statement, named.end())
        found.append((named.group(1), count))
        rest = statement[position:].lstrip()
        if not rest:
            return head.group(1), found
        if not rest.startswith(","):
            return None
        position = len(statement) - len(rest) + 1


def balanced_end(text, start):
    depth = 1
    for index in range(start, len(text)):
        character = text[index]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise InputError("unbalanced parentheses")


def read_verilog(path):
    text, escaped = clean(read_text(path))

    def name(token):
        return escaped[int(token.strip("\x00"))] if token.startswith("\x00") else token

    modules = {}
    chunks = re.split(r"\bendmodule\b", text)
    if chunks and chunks[-1].strip():
        raise InputError(f"{path}: text after the last endmodule")
    for chunk in chunks[:-1]:
        statements = chunk.split(";")
        header = re.match(rf"\s*module\s+({NAME})", statements[0])
        if not header:
            raise InputError(f"{path}: a module without a header near {statements[0].strip()[:60]!r}")
        module = name(header.group(1))
        instances = []
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] in SKIPPED or words[0].startswith("`"):
                continue
            parsed = parse_instances(statement)
            if parsed is None:
                raise InputError(f"{path}: module {module}: unparsed statement {' '.join(words)[:80]!r}")
            cell, members = parsed
            for member, count in members:
                instances.append((name(cell), name(member), count))
        modules[module] = instances
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


# ---------------------------------------------------------------
# DEF
# ---------------------------------------------------------------

def read_def(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    instances = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component {' '.join(words)[:80]!r}")
        instances.append((words[2].replace("\\", ""), words[1], 1))
    if len(instances) != int(section.group(1)):
        raise InputError(f"{path}: {len(instances)} components where the section declares {section.group(1)}")
    top = design.group(1) if design else "top"
    return {top: instances}, top


# ---------------------------------------------------------------
# Cell areas
# ---------------------------------------------------------------

def read_lef_areas(paths):
    """Returns the area in um2 of every macro that the LEF files define."""
    areas = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                try:
                    areas[macro] = float(words[1]) * float(words[3])
                except ValueError:
                    raise InputError(f"{path}: unreadable SIZE of {macro}")
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if paths and not areas:
        raise InputError(f"no MACRO with a SIZE in {', '.join(str(path) for path in paths)}")
    return areas


# ---------------------------------------------------------------
# Classification
# ---------------------------------------------------------------

def classify(modules, top, table, blocks, areas, spare_prefixes=SPARE_PREFIXES):
    """Flattens the level below top and sorts every instance; returns counters and offending paths."""
    counts = Counter()
    thresholds = Counter()
    area = Counter()
    unsized = Counter()
    withdrawn = Counter()
    unknown = Counter()
    examples = {"withdrawn": [], "unknown": []}
    cells = table["cells"]
    physical = table["physical"]
    macros = set(table["macros"])
    active = set()

    def measure(key, cell, number):
        if areas is None:
            return
        if cell in areas:
            area[key] += number * areas[cell]
        else:
            unsized[cell] += number

    def walk(module, prefix, weight):
        if module in active:
            raise InputError(f"module {module} instantiates itself")
        active.add(module)
        for cell, instance, count in modules[module]:
            number = weight * count
            path = prefix + instance
            if cell in blocks:
                counts["blocks"] += number
                measure("blocks", cell, number)
            elif cell in modules:
                walk(cell, path + "/", number)
            elif cell in cells and instance.startswith(tuple(spare_prefixes)):
                entry = cells[cell]
                counts["spares"] += number
                measure("spares", cell, number)
                if entry["kind"] == "sequential":
                    counts["spare_registers"] += number
                if entry["rules"]:
                    withdrawn[cell] += number
                    if len(examples["withdrawn"]) < SHOWN:
                        examples["withdrawn"].append(f"{path} ({cell}: {', '.join(entry['rules'])})")
            elif cell in cells:
                entry = cells[cell]
                counts["standard"] += number
                thresholds[entry["threshold"]] += number
                measure(entry["threshold"], cell, number)
                if entry["kind"] != "combinational":
                    counts["registers" if entry["kind"] == "sequential" else "clock_gates"] += number
                if entry["rules"]:
                    withdrawn[cell] += number
                    if len(examples["withdrawn"]) < SHOWN:
                        examples["withdrawn"].append(f"{path} ({cell}: {', '.join(entry['rules'])})")
            elif cell in physical:
                counts["physical"] += number
                measure("physical", cell, number)
            elif cell in macros:
                counts["macros"] += number
                measure("macros", cell, number)
            else:
                unknown[cell] += number
                if len(examples["unknown"]) < SHOWN:
                    examples["unknown"].append(f"{path} ({cell})")
        active.discard(module)

    walk(top, "", 1)
    return counts, thresholds, area, unsized, withdrawn, unknown, examples


def top_module(modules, level, path):
    if level in modules:
        return level
    used = {cell for instances in modules.values() for cell, _, _ in instances}
    roots = [module for module in modules if module not in used]
    if len(roots) != 1:
        raise InputError(f"{path}: no module {level}, and {len(roots)} uninstantiated modules")
    return roots[0]


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def check_file(level, path, table, blocks, limit, lines, areas=None, run=None, spare_prefixes=SPARE_PREFIXES):
    suffixes = "".join(path.suffixes[-2:]) if path.suffix == ".gz" else path.suffix
    if suffixes in (".v", ".sv", ".v.gz"):
        modules = read_verilog(path)
        top = top_module(modules, level, path)
    elif suffixes in (".def", ".def.gz"):
        modules, top = read_def(path)
    else:
        raise InputError(f"{path}: neither a Verilog netlist (.v) nor a DEF (.def)")

    counts, thresholds, area, unsized, withdrawn, unknown, examples = classify(modules, top, table, blocks, areas,
                                                                               spare_prefixes)
    failures = []
    standard = counts["standard"]
    standard_area = sum(area[threshold] for threshold in THRESHOLDS)
    lines.append(f"{level}  {path}  (top {top}{', run ' + run if run else ''})")
    if areas is None:
        lines.append(f"  {'standard cells':<18}{standard:>9}   (the function, spares apart)")
    else:
        lines.append(f"  {'':<18}{'cells':>9}{'share':>10}{'area (um2)':>14}{'share':>10}")
        lines.append(f"  {'standard cells':<18}{standard:>9}{'':>10}{standard_area:>14.2f}")
    for threshold in THRESHOLDS:
        share = 100.0 * thresholds[threshold] / standard if standard else 0.0
        if areas is None:
            lines.append(f"  {threshold:<18}{thresholds[threshold]:>9}{share:>8.1f} %")
        else:
            area_share = 100.0 * area[threshold] / standard_area if standard_area else 0.0
            lines.append(f"  {threshold:<18}{thresholds[threshold]:>9}{share:>8.1f} %"
                         f"{area[threshold]:>14.2f}{area_share:>8.1f} %")
    for key, label in (("registers", "registers"), ("clock_gates", "clock gates"), ("macros", "macros"),
                       ("blocks", "partitions"), ("physical", "physical cells")):
        if areas is not None and key in ("macros", "blocks", "physical"):
            lines.append(f"  {label:<18}{counts[key]:>9}{'':>10}{area[key]:>14.2f}")
        else:
            lines.append(f"  {label:<18}{counts[key]:>9}")
    if areas is None:
        lines.append(f"  {'spare cells':<18}{counts['spares']:>9}   ({counts['spare_registers']} flip-flops)")
    else:
        lines.append(f"  {'spare cells':<18}{counts['spares']:>9}{'':>10}{area['spares']:>14.2f}"
                     f"   ({counts['spare_registers']} flip-flops)")
    lines.append(f"  {'withdrawn':<18}{sum(withdrawn.values()):>9}   (spares included)")
    lines.append(f"  {'unclassified':<18}{sum(unknown.values()):>9}")

    if standard:
        lines.append(f"  {'SLVT limit':<18}{limit:>17g} % of standard cells, spares apart")
    if not standard:
        failures.append("no standard cell, so there is no threshold mix to judge")
    elif 100.0 * thresholds["SLVT"] / standard > limit:
        failures.append(f"SLVT is {100.0 * thresholds['SLVT'] / standard:.1f} % of standard cells, over {limit:g} %")
    if unsized:
        failures.append(f"{sum(unsized.values())} instances of cells that no LEF sizes: " +
                        ", ".join(f"{cell} {number}" for cell, number in unsized.most_common()))
    if withdrawn:
        failures.append(f"{sum(withdrawn.values())} withdrawn cells: " +
                        ", ".join(f"{cell} {number}" for cell, number in withdrawn.most_common()))
        failures.extend("  " + example for example in examples["withdrawn"])
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of no known cell, macro or partition: " +
                        ", ".join(f"{cell} {number}" for cell, number in unknown.most_common()))
        failures.extend("  " + example for example in examples["unknown"])
    for failure in failures:
        lines.append("  FAIL " + failure if not failure.startswith("  ") else "      " + failure.strip())
    lines.append(f"  {'PASS' if not failures else 'FAIL'}")
    lines.append("")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=Path, default=Path("build/libs/cells.json"),
                        help="the cell table that the restricted libraries were made with")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "FILE"),
                        help="a level and its netlists (.v) or databases (.def)")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened partition, counted at its own level")
    parser.add_argument("--slvt-max", type=float, default=SLVT_LIMIT_PCT, help="SLVT share limit in percent")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="a LEF file whose cell sizes give the area columns")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="the layout run that made a level's files")
    parser.add_argument("--spare-prefix", action="append", default=[],
                        help="instance name prefix of spare cells (default: " + ", ".join(SPARE_PREFIXES) + ")")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = ["# Generated by scripts/check_cells.py", ""]
    passed = True
    try:
        table = json.loads(read_text(args.cells))
        for key in ("cells", "physical", "macros"):
            if key not in table:
                raise InputError(f"{args.cells}: no {key} table")
        areas = read_lef_areas(args.lef) if args.lef else None
        runs = {}
        for entry in args.run:
            name, _, run = entry.partition("=")
            if not run:
                raise InputError(f"--run {entry}: give LEVEL=NAME")
            runs[name] = run
    except (InputError, json.JSONDecodeError) as error:
        print(f"check_cells: FAIL {error}")
        sys.exit(1)

    for level in args.level:
        if len(level) < 2:
            print(f"check_cells: FAIL level {level[0]} has no file")
            sys.exit(1)
        for name in level[1:]:
            try:
                passed &= check_file(level[0], Path(name), table, set(args.block), args.slvt_max, lines,
                                     areas, runs.get(level[0]), tuple(args.spare_prefix) or SPARE_PREFIXES)
            except InputError as error:
                lines.append(f"{level[0]}  {name}")
                lines.append(f"  FAIL {error}")
                lines.append("")
                passed = False

    lines.append(f"cell list: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
