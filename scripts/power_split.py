#!/usr/bin/env python3
"""Power split

Sums the per-instance table that the sign-off power check writes
(power/instances.tsv in a run's folder) into the parts that the drop record
gives: tables, banks, the SRAM clock gates, the rest of the clock network,
registers and other logic.
"""

import argparse
import re
import sys

PARTS = ["tables", "banks", "SRAM clock gates", "clock network", "registers", "other logic"]
SRAM_GATE = re.compile(r"\.u_(clk|read|write)_gate\.u_cell$")


def part_of(name, cell):
    if cell.startswith("fakeram7_256x32"):
        return "tables"
    if cell.startswith("fakeregfile_128x64"):
        return "banks"
    if cell.startswith("ICG") and SRAM_GATE.search(name):
        return "SRAM clock gates"
    if cell.startswith("ICG") or name.startswith(("clkbuf_", "clkload")) or "clknet" in name:
        return "clock network"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    return "other logic"


def read_table(path):
    sums = {part: [0.0, 0.0, 0.0, 0.0] for part in PARTS}
    counts = {part: 0 for part in PARTS}
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            name, cell = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            part = part_of(name, cell)
            counts[part] += 1
            sums[part] = [total + value for total, value in zip(sums[part], values)]
            if part in ("tables", "banks"):
                macros[name] = values[3]
    return sums, counts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macros", action="store_true", help="list the power of every macro")
    args = parser.parse_args()
    try:
        sums, counts, macros = read_table(args.table)
    except (OSError, ValueError) as error:
        print("power_split: FAIL: %s" % error)
        return 1
    if counts["tables"] != 8 or counts["banks"] != 8:
        print("power_split: FAIL: %d tables and %d banks found, expected 8 of each"
              % (counts["tables"], counts["banks"]))
        return 1

    print("power_split: %s" % args.table)
    print("%-18s %6s %10s %10s %10s %10s" % ("part", "cells", "internal", "switching", "leakage", "total mW"))
    grand = [0.0, 0.0, 0.0, 0.0]
    for part in PARTS:
        values = [1e3 * value for value in sums[part]]
        grand = [total + value for total, value in zip(grand, values)]
        print("%-18s %6d %10.2f %10.2f %10.3f %10.2f" % (part, counts[part], *values))
    print("%-18s %6d %10.2f %10.2f %10.3f %10.2f" % ("total", sum(counts.values()), *grand))
    for part in ("tables", "banks"):
        print("power_split: %s %.2f mW a macro on average" % (part, 1e3 * sums[part][3] / counts[part]))
    if args.macros:
        for name in sorted(macros):
            print("power_split: %-48s %6.2f mW" % (name, 1e3 * macros[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
