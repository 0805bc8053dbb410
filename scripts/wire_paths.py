#!/usr/bin/env python3
# ---------------------------------------------------------------
# wire_paths.py  Worst paths under estimated and extracted wires
# ---------------------------------------------------------------
"""Tabulate the slack of the worst endpoints under each wire model.

Reads the endpoint files that scripts/wire_timing.tcl wrote for the kit's values, the
fitted values and extraction, and prints, for setup at SS and hold at FF, the worst
endpoints by extraction with their slack under each model and the differences.
"""

import argparse
import statistics
import sys
from pathlib import Path

MODELS = ("kit", "fitted", "extracted")


def read_endpoints(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("worst "):
        sys.exit(f"wire paths: no worst slack in {path}")
    worst = float(lines[0].split()[1])
    slacks = {}
    starts = {}
    for line in lines[1:]:
        endpoint, slack, start = line.split()
        slacks[endpoint] = float(slack)
        starts[endpoint] = start
    return worst, slacks, starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--spread", type=int, default=100)
    args = parser.parse_args()

    lines = []
    for name, folder in args.level:
        for check in ("setup", "hold"):
            data = {model: read_endpoints(Path(folder) / f"{model}.{check}.txt") for model in MODELS}
            _, extracted, starts = data["extracted"]
            worst = sorted(extracted, key=extracted.get)
            lines.append(f"{name} {check}: worst slack kit {data['kit'][0]:+.1f}, fitted {data['fitted'][0]:+.1f}, "
                         f"extracted {data['extracted'][0]:+.1f} ps")
            lines.append(f"  {'endpoint':58} {'kit':>7} {'fitted':>7} {'extr.':>7} {'kit-ext':>8} {'fit-ext':>8}  startpoint")
            for endpoint in worst[:args.paths]:
                values = []
                for model in MODELS:
                    if endpoint not in data[model][1]:
                        sys.exit(f"wire paths: {endpoint} is not among the worst endpoints of {model}")
                    values.append(data[model][1][endpoint])
                lines.append(f"  {endpoint:58} {values[0]:+7.1f} {values[1]:+7.1f} {values[2]:+7.1f} "
                             f"{values[0] - values[2]:+8.1f} {values[1] - values[2]:+8.1f}  {starts[endpoint]}")
            common = [endpoint for endpoint in worst[:args.spread]
                      if all(endpoint in data[model][1] for model in MODELS)]
            for model in ("kit", "fitted"):
                gaps = [data[model][1][endpoint] - extracted[endpoint] for endpoint in common]
                deciles = statistics.quantiles(gaps, n=10)
                lines.append(f"  {model} - extracted over the worst {len(common)} endpoints by extraction: "
                             f"mean {statistics.mean(gaps):+.1f}, mean of magnitudes "
                             f"{statistics.mean(abs(gap) for gap in gaps):.1f}, 10th to 90th percentile "
                             f"{deciles[0]:+.1f} to {deciles[-1]:+.1f} ps")
            lines.append("")
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
