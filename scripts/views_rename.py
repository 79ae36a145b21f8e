#!/usr/bin/env python3
"""Rename the top cell of a hand-off view."""

import argparse
import re
import struct
import sys
from pathlib import Path

STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04
NAME_CHARS = rb"A-Za-z0-9_$"


def fail(message):
    print(f"views_rename: FAIL: {message}")
    sys.exit(1)


def line_of(data, offset):
    return data.count(b"\n", 0, offset) + 1


def rename_gds(data, old, new, path):
    body = new + b"\0" * (len(new) % 2)
    if 4 + len(body) > 0xFFFF:
        fail(f"{new.decode()} is too long for a GDSII record")
    counts = {STRNAME: 0, SNAME: 0}
    chunks = []
    start = 0
    position = 0
    end = len(data)

    # walk the records and swap only the name records that hold the old name
    while True:
        if position + 4 > end:
            fail(f"{path}: the file ends at byte {position} before ENDLIB")
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > end:
            fail(f"{path}: record of {length} bytes at byte {position} runs past the file")
        if record in counts and data[position + 4:position + length].rstrip(b"\0") == old:
            chunks.append(data[start:position])
            chunks.append(struct.pack(">HBB", 4 + len(body), record, data[position + 3]) + body)
            counts[record] += 1
            start = position + length
        position += length
        if record == ENDLIB:
            break
    chunks.append(data[start:])

    if counts[STRNAME] != 1:
        fail(f"{path}: {counts[STRNAME]} structures named {old.decode()}, expected one")
    print(f"views_rename: {path.name}: {counts[STRNAME]} STRNAME and {counts[SNAME]} SNAME records renamed")
    return b"".join(chunks)


# Naming statements of each text view: the pattern, the fewest and the most matches. Group 1 is kept, group 2 is
# the old name. The Liberty library is named after the cell and the corner (hirta_mtm_slow).
def text_rules(kind, old):
    name = re.escape(old)
    after = rb"(?![%s])" % NAME_CHARS
    rules = {
        "lef": [
            ("MACRO", rb"^(MACRO[ \t]+)(%s)[ \t]*$" % name, 1, 1),
            ("FOREIGN", rb"^([ \t]*FOREIGN[ \t]+)(%s)(?=[ \t;])" % name, 0, 1),
            ("END", rb"^(END[ \t]+)(%s)[ \t]*$" % name, 1, 1),
        ],
        "v": [
            ("module", rb"^([ \t]*module[ \t]+)(%s)(?=[\s(;])" % name, 1, 1),
        ],
        "lib": [
            ("library", rb'^([ \t]*library[ \t]*\([ \t]*"?)(%s)(?=(?:_[A-Za-z0-9_]+)?"?[ \t]*\))' % name, 1, 1),
            ("cell", rb'^([ \t]*cell[ \t]*\([ \t]*"?)(%s)(?="?[ \t]*\))' % name, 1, 1),
        ],
        "spef": [
            ("*DESIGN", rb'^(\*DESIGN[ \t]+")(%s)(?=")' % name, 1, 1),
        ],
        "sdc": [
            ("current_design", rb"^([ \t]*current_design[ \t]+[{\"]?)(%s)%s" % (name, after), 1, None),
        ],
    }
    return rules[kind]


def rename_text(data, kind, old, new, path):
    done = []
    for label, pattern, fewest, most in text_rules(kind, old):
        data, count = re.subn(pattern, lambda match: match.group(1) + new, data, flags=re.M)
        if count < fewest or (most is not None and count > most):
            expected = f"at least {fewest}" if most is None else f"{fewest}" if fewest == most else f"{fewest} to {most}"
            fail(f"{path}: {count} {label} statements name {old.decode()}, expected {expected}")
        if count:
            done.append(f"{label} {count}")

    # A flat design has no hierarchical paths, so the top's name on any other SDC command line names the
    # design itself. Comment lines are left as they are.
    if kind == "sdc":
        token = re.compile(rb"(?<![%s])%s(?![%s])" % (NAME_CHARS, re.escape(old), NAME_CHARS))
        lines = data.split(b"\n")
        count = 0
        for number, line in enumerate(lines):
            if not line.lstrip().startswith(b"#"):
                lines[number], hits = token.subn(new, line)
                count += hits
        data = b"\n".join(lines)
        if count:
            done.append(f"other commands {count}")

    # stop on a use of the old name that no rule knows
    left = re.search(rb"(?<![%s])%s(?![%s])" % (NAME_CHARS, re.escape(old), NAME_CHARS), data)
    if left:
        number = line_of(data, left.start())
        text = data.splitlines()[number - 1].decode(errors="replace").strip()
        fail(f"{path}: line {number} still names {old.decode()}: {text[:120]}")
    print(f"views_rename: {path.name}: renamed {', '.join(done)}")
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="cell name in the signed-off view")
    parser.add_argument("--new", required=True, help="cell name of the renamed view")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    old = args.old.encode()
    new = args.new.encode()
    source = args.source

    # read the view
    kind = source.suffix.lstrip(".")
    if kind not in ("gds", "lef", "v", "lib", "spef", "sdc"):
        fail(f"{source}: no rule for a .{kind} view")
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"{source} is missing or empty")
    if re.search(rb"[^%s]" % NAME_CHARS, old + new) or old == new:
        fail(f"names {args.old} and {args.new} must differ and hold only letters, digits, _ and $")
    data = source.read_bytes()

    # refuse a view that already holds the new name, so that the rename can be mapped back
    found = data.find(new)
    if found >= 0:
        where = f"line {line_of(data, found)}" if kind != "gds" else f"byte {found}"
        fail(f"{source}: {args.new} already occurs at {where}")

    if kind == "gds":
        renamed = rename_gds(data, old, new, source)
    else:
        renamed = rename_text(data, kind, old, new, source)
    args.target.write_bytes(renamed)
    print(f"views_rename: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
