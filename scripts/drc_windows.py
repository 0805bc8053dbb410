#!/usr/bin/env python3
# ---------------------------------------------------------------
# drc_windows.py  Sign-off DRC windows that hold a layout's changed shapes
# ---------------------------------------------------------------
"""Report which window clips of sign-off's DRC draws hold the shapes that differ
between two GDS files of one level.

Sign-off's deck checks a sample of windows and leaves the clip of each window that it
was given in its drc folder (window*.gds). This report reads those clips as they are;
it runs no rule. A shape that is new in the later GDS counts as held where a clip of
the same layer holds it whole. A shape that the later GDS lost counts as held where it
lies within a clip's extent, taken as the box of the clip's via shapes. The report
fails if a folder holds no clip, and if any changed shape is held by no clip of the
folders given.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the routing layers and their cuts in the kit's layer map
ROUTING = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
    "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
    "M9": 90,
}
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


class ReportError(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise ReportError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def flat_region(layout, top, number, excluded):
    """Shapes of one layer under the top cell, leaving out the excluded cell's."""
    cell = layout.cell(top)
    if cell is None:
        raise ReportError(f"no cell {top}")
    index = layout.find_layer(number, 0)
    region = db.Region()
    if index is None:
        return region
    shapes = cell.begin_shapes_rec(index)
    if excluded:
        shapes.unselect_cells([c.cell_index() for c in layout.each_cell() if c.name == excluded])
    region.insert(shapes)
    return region.merged()


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path.name).group(1))


def clips(folder):
    found = sorted(Path(folder).glob("window*.gds"), key=window_number)
    if not found:
        raise ReportError(f"{folder}: no window clip")
    for path in found:
        layout = read(path)
        top = layout.top_cell()
        extent = db.Box()
        for name in CUTS:
            index = layout.find_layer(ROUTING[name], 0)
            if index is not None:
                box = top.bbox_per_layer(index)
                if not box.empty():
                    extent += box
        yield path, layout, top, extent


def report(args):
    before = read(args.before)
    after = read(args.after)
    dbu = after.dbu
    if abs(before.dbu - dbu) > 1e-12:
        raise ReportError("the two GDS files have different units")

    new = {}
    lost = db.Region()
    for name, number in ROUTING.items():
        old_shapes = flat_region(before, args.top, number, args.exclude)
        new_shapes = flat_region(after, args.top, number, args.exclude)
        added = (new_shapes - old_shapes).merged()
        if not added.is_empty():
            new[name] = added
        lost += old_shapes - new_shapes
    lost = lost.merged()
    changed = db.Region()
    for region in new.values():
        changed += region
    changed = (changed + lost).merged()
    if changed.is_empty():
        raise ReportError("the two GDS files do not differ on a routing layer")
    outline = changed.bbox().to_dtype(dbu)
    print(f"changed shapes: {sum(r.count() for r in new.values())} new on "
          f"{', '.join(new) or 'no layer'}, {lost.count()} lost; extent {outline} um")

    held = {name: db.Region() for name in new}
    extents = db.Region()
    distinct = set()
    for folder in args.draws:
        holding = []
        count = 0
        for path, layout, top, extent in clips(folder):
            count += 1
            if abs(layout.dbu - dbu) > 1e-12:
                raise ReportError(f"{path}: units differ from the layout's")
            if extent.empty():
                continue
            distinct.add((extent.left, extent.bottom, extent.right, extent.top))
            extents.insert(extent)
            hit = not (changed & db.Region(extent)).is_empty()
            for name, region in new.items():
                index = layout.find_layer(ROUTING[name], 0)
                if index is None:
                    continue
                inside = region & db.Region(top.begin_shapes_rec(index))
                if not inside.is_empty():
                    held[name] += inside
                    hit = True
            if hit:
                holding.append(f"{path.name} {extent.to_dtype(dbu)}")
        print(f"{folder}: {count} clips; holding changed shapes: {'; '.join(holding) or 'none'}")

    missing = []
    for name, region in new.items():
        left = region - held[name].merged()
        if not left.is_empty():
            missing.append(f"{name} new shapes outside every clip, extent {left.bbox().to_dtype(dbu)} um")
    left = lost - extents.merged()
    if not left.is_empty():
        missing.append(f"lost shapes outside every clip, extent {left.bbox().to_dtype(dbu)} um")
    print(f"distinct windows among the draws: {len(distinct)}")
    for line in missing:
        print(f"NOT HELD {line}")
    if missing:
        return 1
    print("every changed shape is held by a clip of these draws")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS of the earlier layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--exclude", default="", help="a cell whose shapes are left out")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    try:
        return report(args)
    except ReportError as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
