#!/usr/bin/env python3
"""Compare two static drop maps"""

import argparse
import csv
import math
import sys


def read_map(path, supply):
    """Drop in mV of every pin of a voltage file, with its place."""
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SystemExit("ir_maps: %s has no columns %s" % (path, ", ".join(sorted(needed))))
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except ValueError:
                raise SystemExit("ir_maps: %s: unparsed line %d" % (path, reader.line_num))
            drop = (supply - volts) if volts > supply / 2 else volts
            points.append((row["Instance"], x, y, 1000.0 * drop))
    if not points:
        raise SystemExit("ir_maps: %s holds no pin" % path)
    return points


def grid(points, columns, rows, width, height):
    """Worst drop in each tile."""
    tiles = [[0.0] * columns for _ in range(rows)]
    for _, x, y, drop in points:
        column = min(columns - 1, max(0, int(x / width * columns)))
        row = min(rows - 1, max(0, int(y / height * rows)))
        tiles[row][column] = max(tiles[row][column], drop)
    return tiles


def summary(points):
    drops = [point[3] for point in points]
    worst = max(points, key=lambda point: point[3])
    mean = sum(drops) / len(drops)
    return worst, mean


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="voltage file of the first analysis")
    parser.add_argument("second", help="voltage file of the second analysis")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=5)
    arguments = parser.parse_args()

    maps = []
    for path in (arguments.first, arguments.second):
        points = read_map(path, arguments.supply)
        worst, mean = summary(points)
        print("ir_maps: %s: %d pins, worst %.1f mV (%.2f %%) at %s (%.1f, %.1f) um, mean %.1f mV"
              % (path, len(points), worst[3], 100.0 * worst[3] / 1000.0 / arguments.supply, worst[0],
                 worst[1], worst[2], mean))
        maps.append(points)

    # pins of the same instance in both maps
    second = {point[0]: point[3] for point in maps[1]}
    pairs = [(point[3], second[point[0]]) for point in maps[0] if point[0] in second]
    if len(pairs) < 2:
        raise SystemExit("ir_maps: the two maps share fewer than two instances")
    first_mean = sum(a for a, _ in pairs) / len(pairs)
    second_mean = sum(b for _, b in pairs) / len(pairs)
    covariance = sum((a - first_mean) * (b - second_mean) for a, b in pairs)
    spread = math.sqrt(sum((a - first_mean) ** 2 for a, _ in pairs) * sum((b - second_mean) ** 2 for _, b in pairs))
    ratio = second_mean / first_mean if first_mean else float("nan")
    print("ir_maps: %d shared instances, mean drop %.2f and %.2f mV (second / first %.2f), correlation %.3f"
          % (len(pairs), first_mean, second_mean, ratio, covariance / spread if spread else float("nan")))

    # worst drop by tile, top row first
    for path, points in zip((arguments.first, arguments.second), maps):
        tiles = grid(points, arguments.columns, arguments.rows, arguments.width, arguments.height)
        print("ir_maps: worst mV by tile of %.1f x %.1f um, %s" % (arguments.width / arguments.columns,
                                                                   arguments.height / arguments.rows, path))
        for row in reversed(tiles):
            print("  " + " ".join("%5.1f" % value for value in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
