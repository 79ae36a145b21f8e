#!/usr/bin/env python3
"""Router marker count"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("router_markers: FAIL: give one marker report")
        return 1
    path = sys.argv[1]
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        print("router_markers: FAIL: cannot read %s (%s)" % (path, error.strerror))
        return 1

    # The router writes an empty report when it leaves no marker. Any other content must hold
    # markers, each opening with a violation type line.
    markers = len(re.findall(r"^violation type", text, re.MULTILINE))
    if text.strip() and markers == 0:
        print("router_markers: FAIL: %s is not empty and holds no marker line" % path)
        return 1
    print("router_markers: %s, %d markers" % (path, markers))
    if markers:
        print("router_markers: FAIL, %d markers left" % markers)
        return 1
    print("router_markers: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
