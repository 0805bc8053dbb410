#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_masks.py  GDS layers changed between two layouts
# ---------------------------------------------------------------
"""Compare two GDS files of one level layer by layer on the flattened top cell.

A layer below M1 that differs, or an instance of a kit cell that moved, changed or
appeared, fails the check. Cells named with --exclude are left out of the flattened
layers, and only their instances are compared.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL    = re.compile(r"(M[1-9]|V[1-8])(\.PIN|\.LABEL)?")
ABOVE_M4 = re.compile(r"(M[5-9]|V[4-8])(\.PIN|\.LABEL)?")

# The DEF reader names its via cells with this prefix
VIA_PREFIX = "VIA_"

# Nets are looked up under this many XOR polygons of a layer
PROBES = 50


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------

def layer_names(technology):
    """Names of GDS layers from the kit's LEF/DEF layer map, then from its layer properties."""
    path = Path(technology)
    if not path.is_file():
        raise CheckError(f"no technology file {technology}")
    tech = db.Technology()
    tech.load(str(path))
    options = tech.load_layout_options
    names = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise CheckError(f"{technology}: unparsed layer map entry {line!r}")
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    if not names:
        raise CheckError(f"{technology}: empty LEF/DEF layer map")

    # The properties file stands beside the technology file and names the cells' own layers
    properties = path.parent / Path(tech.layer_properties_file).name
    if properties.is_file():
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
            label = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+)\s*(.*)", entry.findtext("name") or "")
            if not source or not label:
                continue
            purpose = label.group(2).strip().lower()
            suffix = {"drawing": "", "pin": ".PIN", "label": ".LABEL"}.get(purpose, "." + purpose.replace(" ", "_"))
            names.setdefault((int(source.group(1)), int(source.group(2))), label.group(1) + suffix)
    return names


def layer_name(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


# ---------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------

def read_layout(path, top, excluded):
    if not Path(path).is_file():
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: unreadable: {error}")
    if not layout.has_cell(top):
        raise CheckError(f"{path}: no cell {top}")
    for name in excluded:
        if not layout.has_cell(name):
            raise CheckError(f"{path}: no cell {name} to leave out")
    return layout


def instances(layout, top):
    """Instances of the top cell by name, with cell and transformation. Vias are left to the layers."""
    placed = {}
    unnamed = Counter()
    for instance in layout.cell(top).each_inst():
        cell = instance.cell.name
        if cell.startswith(VIA_PREFIX):
            continue
        where = str(instance.cplx_trans)
        if instance.is_regular_array():
            where += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
        name = instance.property(1)
        if name is None:
            unnamed[(cell, where)] += 1
        elif str(name) in placed:
            raise CheckError(f"two instances named {name}")
        else:
            placed[str(name)] = (cell, where)
    return placed, unnamed


def flat_counts(layout, top, excluded):
    """Shapes of each layer in the flattened top cell, the excluded cells left out."""
    skipped = {layout.cell(name).cell_index() for name in excluded}
    multiplicity = Counter({layout.cell(top).cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            if instance.cell_index not in skipped:
                size = instance.na * instance.nb if instance.is_regular_array() else 1
                multiplicity[instance.cell_index] += count * size
    counts = Counter()
    for index, count in multiplicity.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += count * cell.shapes(layer).size()
    return counts


def flat_iterator(layout, top, layer, excluded, box=None):
    cell = layout.cell(top)
    iterator = cell.begin_shapes_rec(layer) if box is None else cell.begin_shapes_rec_overlapping(layer, box)
    if excluded:
        iterator.unselect_cells([layout.cell(name).cell_index() for name in excluded])
    return iterator


def flat_texts(layout, top, layer, excluded):
    iterator = flat_iterator(layout, top, layer, excluded)
    iterator.shape_flags = db.Shapes.STexts
    texts = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# ---------------------------------------------------------------
# XOR of every layer
# ---------------------------------------------------------------

def xor_layers(before, after, top, pairs, excluded, threads, tile_um):
    """XOR of every layer pair in one tiled pass, as one merged region per layer."""
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    regions = []
    script = []
    for number, (layer_before, layer_after) in enumerate(pairs):
        processor.input(f"a{number}", flat_iterator(before, top, layer_before, excluded))
        processor.input(f"b{number}", flat_iterator(after, top, layer_after, excluded))
        region = db.Region()
        processor.output(f"o{number}", region)
        regions.append(region)
        script.append(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return [region.merged() for region in regions]


def owners(layout, top, layers, polygons, excluded):
    """Nets, or else instances, of the shapes that the XOR polygons overlap in one layout."""
    found = set()
    for polygon in polygons:
        probe = db.Region(polygon)
        for layer in layers:
            iterator = flat_iterator(layout, top, layer, excluded, polygon.bbox())
            iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
            while not iterator.at_end():
                shape = iterator.shape()
                if not (db.Region(shape.polygon.transformed(iterator.trans())) & probe).is_empty():
                    net = shape.property(1)
                    path = iterator.path()
                    instance = path[0].inst().property(1) if path else None
                    if net is not None:
                        found.add(str(net))
                    elif instance is not None:
                        found.add(f"instance {instance}")
                iterator.next()
    return found


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

def compare_instances(before, after, top, excluded):
    named_before, unnamed_before = instances(before, top)
    named_after, unnamed_after = instances(after, top)
    problems = []
    kept = Counter()
    for name in sorted(set(named_before) | set(named_after)):
        old, new = named_before.get(name), named_after.get(name)
        if old == new:
            kept["partition" if old[0] in excluded else "kit"] += 1
        elif old is None:
            problems.append(f"{name} ({new[0]}) added at {new[1]}")
        elif new is None:
            problems.append(f"{name} ({old[0]}) removed from {old[1]}")
        elif old[0] != new[0]:
            problems.append(f"{name} changed from {old[0]} to {new[0]} at {new[1]}")
        else:
            problems.append(f"{name} ({old[0]}) moved from {old[1]} to {new[1]}")
    for (cell, where), count in sorted((unnamed_before - unnamed_after).items()):
        problems.append(f"{count} unnamed {cell} removed from {where}")
    for (cell, where), count in sorted((unnamed_after - unnamed_before).items()):
        problems.append(f"{count} unnamed {cell} added at {where}")
    kept["kit"] += sum((unnamed_before & unnamed_after).values())
    return problems, kept


def check(args):
    names = layer_names(args.technology)
    before = read_layout(args.before, args.top, args.exclude)
    after = read_layout(args.after, args.top, args.exclude)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.dbu:g} and {after.dbu:g} um")
    print(f"check_masks: cell {args.top}, {args.before} (before) against {args.after} (after)")
    if args.exclude:
        print(f"      {', '.join(args.exclude)} left out of the layers, its instances compared")
    failures = 0

    # Instances
    problems, kept = compare_instances(before, after, args.top, args.exclude)
    partitions = f", {kept['partition']} of {', '.join(args.exclude)}" if args.exclude else ""
    print(f"{'FAIL' if problems else 'PASS'}  instances          {kept['kit']} of kit cells{partitions} unchanged, "
          f"{len(problems)} moved, changed, added or removed")
    for problem in problems[:20]:
        print(f"      {problem}")
    if len(problems) > 20:
        print(f"      and {len(problems) - 20} more")
    failures += bool(problems)

    # Layers of both files, each made in the other where it is missing
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in map(layout.get_info, layout.layer_indexes())})
    pairs = []
    for key in keys:
        pairs.append([layout.find_layer(*key) if layout.find_layer(*key) is not None
                      else layout.insert_layer(db.LayerInfo(*key)) for layout in (before, after)])
    counts_before = flat_counts(before, args.top, args.exclude)
    counts_after = flat_counts(after, args.top, args.exclude)
    regions = xor_layers(before, after, args.top, pairs, args.exclude, args.threads, args.tile)

    print(f"      {'layer':<12} {'gds':<8} {'shapes before':>14} {'shapes after':>13} {'xor polygons':>13} "
          f"{'texts':>6} {'xor area um2':>13}  result")
    changed = {}
    for key, (layer_before, layer_after), region in zip(keys, pairs, regions):
        name = layer_name(names, key)
        texts_before = flat_texts(before, args.top, layer_before, args.exclude)
        texts_after = flat_texts(after, args.top, layer_after, args.exclude)
        texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        polygons = region.count()
        area = region.area() * before.dbu * before.dbu
        if polygons or texts:
            changed[key] = region
        print(f"      {name:<12} {key[0]:>3}/{key[1]:<4} {counts_before[layer_before]:>14} "
              f"{counts_after[layer_after]:>13} {polygons:>13} {texts:>6} {area:>13.4f}  "
              f"{'differs' if key in changed else 'equal'}{'' if METAL.fullmatch(name) else ' (below M1)'}")

    # What the differing shapes belong to; a via's net is read from the metals on either side
    if changed:
        print(f"      nets and instances under the XOR polygons (the first {PROBES} of each layer)")
    by_name = {layer_name(names, key): key for key in keys}
    for key, region in changed.items():
        name = layer_name(names, key)
        probes = [key]
        via = re.fullmatch(r"V(\d)", name)
        if via:
            probes = [by_name[metal] for metal in (f"M{via.group(1)}", f"M{int(via.group(1)) + 1}") if metal in by_name]
        polygons = [polygon for _, polygon in zip(range(PROBES), region.each())]
        found = set()
        for layout, side in ((before, 0), (after, 1)):
            layers = [pairs[keys.index(probe)][side] for probe in probes]
            found |= owners(layout, args.top, layers, polygons, args.exclude)
        listed = sorted(found)
        print(f"      {name:<12} {' '.join(listed[:12]) or 'no net or instance found'}"
              f"{f' and {len(listed) - 12} more' if len(listed) > 12 else ''}")

    below = [layer_name(names, key) for key in changed if not METAL.fullmatch(layer_name(names, key))]
    metal = [layer_name(names, key) for key in changed if METAL.fullmatch(layer_name(names, key))]
    above = [name for name in metal if ABOVE_M4.fullmatch(name)]
    below_count = sum(1 for key in keys if not METAL.fullmatch(layer_name(names, key)))
    print(f"{'FAIL' if below else 'PASS'}  below M1           {below_count} layers, "
          f"{'differing: ' + ' '.join(below) if below else 'none differs'}")
    failures += bool(below)
    print(f"PASS  metal              {len(metal)} of M1 to M9 and V1 to V8 differ{': ' + ' '.join(metal) if metal else ''}")

    # The aim is reported and does not fail the check
    if above:
        print(f"NOTE  above M4           aim not met, changed above M4: {' '.join(above)}")
    else:
        print("NOTE  above M4           aim met, M5 to M9 and V4 to V8 unchanged")
    print(f"changed_layers {' '.join(below + metal) or 'none'}")
    print(f"above_m4 {' '.join(above) or 'none'}")
    print(f"masks: {'FAIL' if failures else 'PASS'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--top", required=True, help="top cell of the level")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--exclude", action="append", default=[], help="cell compared by its own report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (OSError, CheckError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL  error: {error}")
        print("masks: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
