#!/usr/bin/env python3
"""Worst static drop of each supply net against its limit"""

import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class JudgeError(Exception):
    pass


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise JudgeError("%s: header %s is not %s" % (path, header, COLUMNS))
        points = []
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise JudgeError("%s:%d: cannot parse %s" % (path, number, row))
            try:
                points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise JudgeError("%s:%d: cannot parse %s" % (path, number, row)) from None
    if not points:
        raise JudgeError("%s holds no voltage" % path)
    return points


def judge(net, points, supply, limit_pct, region_um):
    reference = supply if net == "VDD" else 0.0
    drops = [(abs(reference - volts), instance, x, y) for instance, x, y, volts in points]
    worst, instance, x, y = max(drops)
    percent = 100.0 * worst / supply
    print("ir: %s worst drop %.1f mV (%.2f %% of %.2f V) at %s (%.1f, %.1f) um, %d pins"
          % (net, 1000.0 * worst, percent, supply, instance, x, y, len(points)))

    # worst drop by region, north at the top
    regions = defaultdict(float)
    for drop, _, px, py in drops:
        key = (int(px // region_um), int(py // region_um))
        regions[key] = max(regions[key], drop)
    columns = max(key[0] for key in regions) + 1
    rows = max(key[1] for key in regions) + 1
    print("ir: %s worst mV in %.0f um squares" % (net, region_um))
    for row in range(rows - 1, -1, -1):
        print("    " + " ".join("%5.1f" % (1000.0 * regions.get((column, row), 0.0)) for column in range(columns)))
    return percent <= limit_pct, percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--region", type=float, default=28.0, help="side of the map's squares in um")
    args = parser.parse_args()
    try:
        verdicts = []
        for net in ("VDD", "VSS"):
            passed, percent = judge(net, read_voltages("%s/%s.voltage.csv" % (args.folder, net)), args.supply,
                                    args.limit, args.region)
            verdicts.append((net, passed, percent))
    except (JudgeError, OSError) as error:
        print("ir: FAIL: %s" % error)
        return 1
    failed = [net for net, passed, _ in verdicts if not passed]
    summary = ", ".join("%s %.2f %%" % (net, percent) for net, _, percent in verdicts)
    if failed:
        print("ir: FAIL, %s against %.1f %%" % (summary, args.limit))
        return 1
    print("ir: PASS, %s against %.1f %%" % (summary, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
