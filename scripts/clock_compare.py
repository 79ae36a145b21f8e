#!/usr/bin/env python3
"""Clock insertion and skew of an ECO against its base"""

import argparse
import re
import sys

HEADER = ["corner", "sinks", "min_ps", "max_ps", "skew_ps", "late_max_ps", "earliest", "latest"]
CORNERS = ["slow", "typical", "fast"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")


class ReportError(Exception):
    pass


def read_report(path):
    """Rows of a clock report by corner, every line parsed and every corner present."""
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if header is None:
                if fields != HEADER:
                    raise ReportError("%s:%d: not a clock report header: %s" % (path, number, line.strip()))
                header = fields
                continue
            if len(fields) != len(HEADER) or fields[0] not in CORNERS or not fields[1].isdigit() \
                    or not all(NUMBER.fullmatch(field) for field in fields[2:6]):
                raise ReportError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:100]))
            if fields[0] in rows:
                raise ReportError("%s:%d: corner %s appears twice" % (path, number, fields[0]))
            row = {"sinks": int(fields[1]), "earliest": fields[6], "latest": fields[7]}
            for key, field in zip(HEADER[2:6], fields[2:6]):
                row[key] = float(field)

            # The report rounds to 0.1 ps, so the skew may differ from max - min by one step.
            if abs(row["max_ps"] - row["min_ps"] - row["skew_ps"]) > 0.11 or row["min_ps"] > row["max_ps"]:
                raise ReportError("%s:%d: skew does not match the insertion range: %s"
                                  % (path, number, line.strip()[:100]))
            rows[fields[0]] = row
    if header is None:
        raise ReportError("%s has no clock report header" % path)
    missing = [corner for corner in CORNERS if corner not in rows]
    if missing:
        raise ReportError("%s has no line for the %s corner" % (path, " and ".join(missing)))
    if len({row["sinks"] for row in rows.values()}) != 1:
        raise ReportError("%s counts different sinks at different corners" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="clock report of the base database")
    parser.add_argument("eco", help="clock report after the ECO")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="largest insertion delay, ps")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="largest skew, ps")

    # Allow 2 ps of growth over the base. The tree is frozen, so only the clock-pin load of resized registers and
    # rerouted neighbour nets move it, by tenths of a ps at each leaf, while the report rounds to 0.1 ps.
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest growth of insertion or skew over the base, ps")
    args = parser.parse_args()

    # read both reports
    reports = []
    for path in (args.base, args.eco):
        try:
            reports.append(read_report(path))
        except (OSError, UnicodeDecodeError, ReportError) as error:
            print("clock_compare: FAIL: %s" % error)
            return 1
    base, eco = reports
    print("clock_compare: base %s" % args.base)
    print("clock_compare: eco  %s" % args.eco)

    # compare corner by corner
    problems = []
    print("clock_compare: %-7s %11s %24s %24s %24s" % ("corner", "sinks", "min_ps", "max_ps", "skew_ps"))
    for corner in CORNERS:
        before = base[corner]
        after = eco[corner]
        cells = []
        for key, label in (("min_ps", "shortest insertion"), ("max_ps", "longest insertion"), ("skew_ps", "skew")):
            growth = round(after[key] - before[key], 1)
            cells.append("%6.1f to %6.1f (%+5.1f)" % (before[key], after[key], growth))
            if growth > args.tolerance:
                problems.append("%s: %s grew by %.1f ps, more than %.1f ps" % (corner, label, growth, args.tolerance))
        print("clock_compare: %-7s %5d %5d %s" % (corner, before["sinks"], after["sinks"], " ".join(cells)))
        if after["sinks"] != before["sinks"]:
            problems.append("%s: %d sinks after the ECO, %d before" % (corner, after["sinks"], before["sinks"]))
        if after["max_ps"] > args.insertion_limit:
            problems.append("%s: insertion %.1f ps at %s is over %.1f ps" % (corner, after["max_ps"], after["latest"],
                                                                             args.insertion_limit))
        if after["skew_ps"] > args.skew_limit:
            problems.append("%s: skew %.1f ps is over %.1f ps" % (corner, after["skew_ps"], args.skew_limit))

    for problem in problems:
        print("clock_compare: %s" % problem)
    if problems:
        print("clock_compare: FAIL, %d problems" % len(problems))
        return 1
    print("clock_compare: PASS, insertion within %.1f ps, skew within %.1f ps, growth within %.1f ps at every corner"
          % (args.insertion_limit, args.skew_limit, args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
