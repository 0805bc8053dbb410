#!/usr/bin/env python3
# ---------------------------------------------------------------
# wire_fit.py  Per-layer wire values fitted to extraction
# ---------------------------------------------------------------
"""Fit the global-route estimate's per-layer wire values to extraction.

Reads, for each level, the folder that scripts/wire_compare.tcl wrote and the level's
extracted SPEF, fits one resistance and one capacitance per routing layer over the
signal nets of both levels, and writes the report and the flow's layer file.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

# Nets shorter than this carry mostly pin access, which no per-layer figure models
MIN_LENGTH_UM = 10.0

# A net counts for a layer's spread when this share of its estimated wire is on the layer
LAYER_SHARE = 0.7


def read_spef(path):
    """Total capacitance (fF) and summed resistance (Ohm) of every net of a SPEF file."""
    names = {}
    caps = {}
    resistances = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2]) * c_scale
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3]) * r_scale
            elif line.startswith("*") and net is None and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if c_scale is None or r_scale is None:
        sys.exit(f"wire fit: no units in {path}")
    return caps, resistances


def read_lengths(path):
    """Length (um) of every net by layer, from the router's wire length file."""
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        columns = [name[:-3] for name in header[5:] if name.endswith("_wl")]
        for line in stream:
            fields = line.split()
            if len(fields) < 5 + len(columns):
                continue
            lengths[fields[1]] = dict(zip(columns, map(float, fields[5:5 + len(columns)])))
    return lengths


def read_kit_values(path):
    """The kit's set_layer_rc values per routing layer (Ohm/um, fF/um) and per via layer (Ohm)."""
    layers, vias = {}, {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            continue
        kind, name, resistance, capacitance = match.groups()
        if kind == "layer":
            layers[name] = (1e3 * float(resistance), float(capacitance))
        else:
            vias[name] = 1e3 * float(resistance)
    return layers, vias


class Level:
    """One level's nets with their extracted and estimated figures."""

    def __init__(self, name, folder, extraction):
        folder = Path(folder)
        self.name = name
        self.layers = (folder / "layers.txt").read_text().split()
        clocks = set((folder / "clock_nets.txt").read_text().split())
        ext_c, ext_r = read_spef(extraction)
        est_c, est_r = read_spef(folder / "estimate.spef")
        basis = {layer: read_spef(folder / f"basis_{layer}.spef") for layer in self.layers}
        via_c, via_r = read_spef(folder / "basis_vias.spef")
        self.detailed = read_lengths(folder / "detailed.txt")
        self.nets = sorted(net for net in est_c if net in ext_c and net not in clocks)
        self.clock_count = len(clocks)
        # Lengths priced on each layer: 1 fF/um gives fF = um, 1 kOhm/um gives Ohm = 1000 um
        self.c_length = np.array([[basis[layer][0].get(net, 0.0) for layer in self.layers] for net in self.nets])
        self.r_length = np.array([[basis[layer][1].get(net, 0.0) / 1e3 for layer in self.layers] for net in self.nets])
        self.via_c = np.array([via_c.get(net, 0.0) for net in self.nets])
        self.via_r = np.array([via_r.get(net, 0.0) for net in self.nets])
        self.ext_c = np.array([ext_c[net] for net in self.nets])
        self.ext_r = np.array([ext_r[net] for net in self.nets])
        self.est_c = np.array([est_c[net] for net in self.nets])
        self.est_r = np.array([est_r[net] for net in self.nets])
        self.routed = np.array([sum(self.detailed.get(net, {}).values()) for net in self.nets])
        self.kept = self.c_length.sum(axis=1) >= MIN_LENGTH_UM


def estimate(level, layers, values):
    """Capacitance and resistance of each net under the given per-layer values."""
    index = [layers.index(layer) for layer in level.layers]
    r = np.array([values[layers[i]][0] for i in index])
    c = np.array([values[layers[i]][1] for i in index])
    return level.c_length @ c + level.via_c, level.r_length @ r + level.via_r


def fit(levels, layers):
    """Least squares over the kept nets of all levels, so that long nets weigh most, as they
    do in timing. A fit of each net's relative error was tried and gave negative resistances,
    since short nets carry mostly via and pin resistance."""
    rows_c, rows_r, ext_c, ext_r = [], [], [], []
    for level in levels:
        columns = [layers.index(layer) for layer in level.layers]
        for source, rows in ((level.c_length, rows_c), (level.r_length, rows_r)):
            block = np.zeros((level.kept.sum(), len(layers)))
            block[:, columns] = source[level.kept]
            rows.append(block)
        ext_c.append(level.ext_c[level.kept] - level.via_c[level.kept])
        ext_r.append(level.ext_r[level.kept] - level.via_r[level.kept])
    fitted = {}
    errors = {}
    for kind, rows, target in (("c", rows_c, ext_c), ("r", rows_r, ext_r)):
        matrix = np.vstack(rows)
        target = np.concatenate(target)
        solution, _, _, _ = np.linalg.lstsq(matrix, target, rcond=None)
        residual = matrix @ solution - target
        dof = max(len(target) - len(layers), 1)
        covariance = np.linalg.pinv(matrix.T @ matrix) * (residual @ residual) / dof
        fitted[kind] = solution
        errors[kind] = np.sqrt(np.diag(covariance))
    return fitted, errors


def percentiles(values):
    if len(values) == 0:
        return (float("nan"),) * 3
    return tuple(np.percentile(values, [10, 50, 90]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "FOLDER", "SPEF"), required=True)
    parser.add_argument("--kit-rc", required=True, help="the kit's setRC.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-file", required=True)
    parser.add_argument("--generator", default="make wire-compare")
    args = parser.parse_args()

    levels = [Level(name, folder, spef) for name, folder, spef in args.level]
    layers = sorted({layer for level in levels for layer in level.layers}, key=lambda name: int(name[1:]))
    kit_layers, kit_vias = read_kit_values(args.kit_rc)
    old = {layer: kit_layers[layer] for layer in layers}

    # The estimate must be linear in the layer values for the fit to hold. A few port nets
    # are a little off, so one net in a thousand may miss by 1%, and none by 5%.
    lines = []
    for level in levels:
        c, r = estimate(level, layers, old)
        error = np.maximum(np.abs(c - level.est_c) / np.maximum(level.est_c, 1e-3),
                           np.abs(r - level.est_r) / np.maximum(level.est_r, 1e-3))
        off = int((error > 0.01).sum())
        if error.max() > 0.05 or off > len(error) / 1000:
            sys.exit(f"wire fit: {level.name}: the layer estimates do not add up to the estimate "
                     f"({off} nets off by over 1%, {100 * error.max():.1f}% at worst)")
        lines.append(f"{level.name}: {len(level.nets)} signal nets, {level.kept.sum()} of at least "
                     f"{MIN_LENGTH_UM:.0f} um of estimated wire; {level.clock_count} clock nets left out; "
                     f"the layer estimates add up to the estimate within 1% on all but {off} nets "
                     f"({100 * error.max():.1f}% at worst)")

    fitted, errors = fit(levels, layers)
    new = {layer: (float(fitted["r"][i]), float(fitted["c"][i])) for i, layer in enumerate(layers)}
    if any(value <= 0 for pair in new.values() for value in pair):
        sys.exit(f"wire fit: a fitted value is not positive: {new}")

    # Per-layer table over the nets that run mostly on one layer
    lines.append("")
    lines.append("Per-layer values, kit and fitted, with the ratio of extraction to the estimate")
    lines.append("(10th / 50th / 90th percentile) over the kept nets with at least "
                 f"{100 * LAYER_SHARE:.0f}% of their estimated wire on the layer, both levels")
    lines.append("")
    header = (f"{'layer':6} {'R kit':>8} {'R fit':>8} {'+-':>7} {'C kit':>8} {'C fit':>8} {'+-':>7} {'nets':>6} "
              f"{'C ext/est kit':>20} {'C ext/est fit':>20} {'R ext/est kit':>20} {'R ext/est fit':>20}")
    lines.append(header)
    lines.append(f"{'':6} {'Ohm/um':>8} {'Ohm/um':>8} {'':>7} {'fF/um':>8} {'fF/um':>8}")
    for i, layer in enumerate(layers):
        ratios = {key: [] for key in ("ck", "cf", "rk", "rf")}
        for level in levels:
            if layer not in level.layers:
                continue
            column = level.layers.index(layer)
            share = level.c_length[:, column] / np.maximum(level.c_length.sum(axis=1), 1e-9)
            mask = level.kept & (share >= LAYER_SHARE)
            ck, rk = estimate(level, layers, old)
            cf, rf = estimate(level, layers, new)
            ratios["ck"] += list(level.ext_c[mask] / ck[mask])
            ratios["cf"] += list(level.ext_c[mask] / cf[mask])
            ratios["rk"] += list(level.ext_r[mask] / rk[mask])
            ratios["rf"] += list(level.ext_r[mask] / rf[mask])
        text = {key: "{:.2f} / {:.2f} / {:.2f}".format(*percentiles(values)) for key, values in ratios.items()}
        lines.append(f"{layer:6} {old[layer][0]:8.2f} {new[layer][0]:8.2f} {errors['r'][i]:7.2f} "
                     f"{old[layer][1]:8.4f} {new[layer][1]:8.4f} {errors['c'][i]:7.4f} {len(ratios['ck']):6d} "
                     f"{text['ck']:>20} {text['cf']:>20} {text['rk']:>20} {text['rf']:>20}")

    # Whole-net figures per level
    lines.append("")
    lines.append("Ratio of extraction to the estimate over each level's kept nets (10th / 50th / 90th percentile),")
    lines.append("and the sums over those nets")
    lines.append("")
    lines.append(f"{'level':10} {'values':7} {'C ext/est':>20} {'R ext/est':>20} {'sum C est':>11} {'sum C ext':>11} "
                 f"{'sum R est':>11} {'sum R ext':>11}")
    for level in levels:
        for label, values in (("kit", old), ("fitted", new)):
            c, r = estimate(level, layers, values)
            mask = level.kept
            ratio_c = "{:.2f} / {:.2f} / {:.2f}".format(*percentiles(level.ext_c[mask] / c[mask]))
            ratio_r = "{:.2f} / {:.2f} / {:.2f}".format(*percentiles(level.ext_r[mask] / r[mask]))
            lines.append(f"{level.name:10} {label:7} {ratio_c:>20} {ratio_r:>20} {c[mask].sum() / 1e3:9.2f}pF "
                         f"{level.ext_c[mask].sum() / 1e3:9.2f}pF {r[mask].sum() / 1e6:8.3f}MOhm "
                         f"{level.ext_r[mask].sum() / 1e6:8.3f}MOhm")

    # Lengths: routed against global routes
    lines.append("")
    lines.append("Wire length of the kept nets, routed and as the estimate prices it, by layer (um)")
    lines.append("")
    lines.append(f"{'level':10} {'layer':6} {'routed':>10} {'estimate':>10}")
    for level in levels:
        names = [net for net, keep in zip(level.nets, level.kept) if keep]
        for column, layer in enumerate(level.layers):
            routed = sum(level.detailed.get(net, {}).get(layer, 0.0) for net in names)
            priced = level.c_length[level.kept, column].sum()
            lines.append(f"{level.name:10} {layer:6} {routed:10.0f} {priced:10.0f}")

    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    sys.stdout.write(report)

    # The flow's layer file
    output = [
        "# ---------------------------------------------------------------",
        "# wire_rc.tcl  Signal layer values fitted to extraction",
        "# ---------------------------------------------------------------",
        f"# Generated by scripts/wire_fit.py ({args.generator}); do not edit.",
        "# Units: kOhm/um and fF/um. Vias keep the kit's values.",
        "",
    ]
    for layer in layers:
        resistance, capacitance = new[layer]
        output.append(f"set_layer_rc -layer {layer:3} -resistance {resistance / 1e3:.5e} -capacitance {capacitance:.5e}")
    Path(args.layer_file).write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
