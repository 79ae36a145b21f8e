#!/usr/bin/env python3
"""Share of SLVT cells in a DEF or Verilog netlist"""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def def_masters(path):
    """Masters of the COMPONENTS section, checked against its declared count."""
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" in line:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise ValueError("unread component: %s" % statement.strip())
                masters.append(match.group(2))
                statement = ""
    if declared is None:
        raise ValueError("%s has no COMPONENTS section" % path)
    if len(masters) != declared:
        raise ValueError("%s declares %d components, %d were read" % (path, declared, len(masters)))
    return masters


def verilog_masters(path):
    """Masters of the cell instances of a flat netlist."""
    masters = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s", line):
                modules += 1
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    if modules != 1:
        raise ValueError("%s holds %d modules, not one flat one" % (path, modules))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF (.def) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share that passes, percent")
    parser.add_argument("--plan", type=float, default=22.0, help="share above which a warning is printed, percent")
    args = parser.parse_args()

    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        elif args.layout.endswith(".v"):
            masters = verilog_masters(args.layout)
        else:
            raise ValueError("%s is neither a DEF nor a netlist" % args.layout)
    except (OSError, ValueError) as error:
        print("slvt_share: FAIL: %s" % error)
        return 1
    print("slvt_share: %s, %d instances" % (args.layout, len(masters)))

    # Count logic cells by threshold flavour. Fill, decap and tap cells and the macros are left out.
    counts = {}
    skipped = {"physical": 0, "other": 0}
    for master in masters:
        flavour = FLAVOUR.search(master)
        if not flavour:
            skipped["other"] += 1
        elif PHYSICAL.match(master):
            skipped["physical"] += 1
        else:
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        print("slvt_share: FAIL: no standard cells found")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavour in counts:
            print("slvt_share: %-4s %7d cells %6.2f %%" % (flavour, counts[flavour], 100.0 * counts[flavour] / cells))
    print("slvt_share: %d logic cells; %d fill, decap and tap cells and %d others (macros) left out"
          % (cells, skipped["physical"], skipped["other"]))

    if share > args.limit:
        print("slvt_share: FAIL: SLVT share %.2f %% is over %.1f %%" % (share, args.limit))
        return 1
    if share > args.plan:
        print("slvt_share: WARNING: SLVT share %.2f %% is over the plan's %.1f %%" % (share, args.plan))
    print("slvt_share: PASS, SLVT share %.2f %% (limit %.1f %%)" % (share, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
