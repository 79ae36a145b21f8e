#!/usr/bin/env python3
"""Check the hand-off views of one revision."""

import argparse
import re
import sys
from itertools import zip_longest
from pathlib import Path

STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04
NAME_CHARS = rb"A-Za-z0-9_$"

failures = []


def fail(message):
    failures.append(message)
    print(f"views_check: FAIL: {message}")


def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    end = text.find("endmodule")
    if not module or end < 0:
        return None
    ports = {}
    header = text[module.start():end]
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def liberty_pins(path, top):
    text = path.read_text()
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        fail(f"{path}: the braces do not close, so the file is cut short")
        return None, None
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(top), text)
    if not cell:
        fail(f"{path}: no cell {top}")
        return None, None
    pins = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        pins[name] = body
    clock = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{(?:(?!\bpin\s*\().)*?\bclock\s*:\s*true', text[cell.end():], re.S)
    return pins, bool(clock)


def ends_with(path, pattern):
    with path.open("rb") as handle:
        handle.seek(max(0, path.stat().st_size - 4096))
        tail = handle.read()
    return re.search(pattern, tail) is not None


def gds_records(data):
    position = 0
    end = len(data)
    while position + 4 <= end:
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > end:
            raise ValueError(f"record of {length} bytes at byte {position} runs past the file")
        yield position, record, position + length
        position += length
        if record == ENDLIB:
            return
    raise ValueError(f"the file ends at byte {position} before ENDLIB")


def gds_value(data, start, end):
    return data[start + 4:end].rstrip(b"\0").decode(errors="replace")


# cell names that a view carries, as (place, name)
def gds_names(path, old):
    data = path.read_bytes()
    structures = []
    references = set()
    left = []
    for start, record, end in gds_records(data):
        if record == STRNAME:
            name = gds_value(data, start, end)
            structures.append(name)
        elif record == SNAME:
            name = gds_value(data, start, end)
            references.add(name)
        else:
            continue
        if name == old:
            left.append(("STRNAME" if record == STRNAME else "SNAME", old))

    # The SRAM macros are referenced without a layout, because the kit has none, so a missing structure is only
    # reported.
    outside = sorted(references - set(structures))
    if outside:
        print(f"views_check: {path.name}: {len(outside)} structures referenced but not in the file, {outside[:5]}")
    return [("top structure", name) for name in structures if name not in references] + left


def lef_names(text):
    names = []
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        names.append(("MACRO", macro.group(1)))
        close = re.compile(r"^END\s+(\S+)\s*$", re.M).search(text, macro.end())
        names.append(("END of MACRO", close.group(1) if close else "(none)"))
        foreign = re.compile(r"^\s*FOREIGN\s+(\S+)|^MACRO\s", re.M).search(text, macro.end())
        if foreign and foreign.group(1):
            names.append(("FOREIGN", foreign.group(1)))
    return names


def netlist_names(text):
    return [("module", name) for name in re.findall(r"^\s*module\s+([^\s(;]+)", text, re.M)]


def liberty_names(text, corner):
    names = []
    suffix = f"_{corner}"
    for name in re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M):
        cell = name[:-len(suffix)] if name.endswith(suffix) else f"{name} without {suffix}"
        names.append((f"library less {suffix}", cell))
    names += [("cell", name) for name in re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    return names


def spef_names(path):
    with path.open(errors="replace") as handle:
        head = handle.read(65536)
    return [("*DESIGN", name) for name in re.findall(r'^\*DESIGN\s+"([^"]*)"', head, re.M)]


def sdc_names(text, top):
    names = [("current_design", name) for name in re.findall(r'^\s*current_design\s+[{"]?([^\s{}"]+)', text, re.M)]
    token = re.compile(r"(?<![A-Za-z0-9_$])%s(?![A-Za-z0-9_$])" % re.escape(top))
    others = sum(len(token.findall(line)) for line in text.splitlines()
                 if not line.lstrip().startswith("#") and not re.match(r"\s*current_design\s", line))
    names += [("command", top)] * others
    return names


def view_names(path, top, corner, old):
    if path.suffix == ".gds":
        return gds_names(path, old)
    if path.suffix == ".spef":
        return spef_names(path)
    text = path.read_text(errors="replace")
    if path.suffix == ".lef":
        return lef_names(text)
    if path.suffix == ".v":
        return netlist_names(text)
    if path.suffix == ".lib":
        return liberty_names(text, corner)
    return sdc_names(text, top)


class Differences:
    def __init__(self):
        self.count = 0
        self.first = []

    def add(self, where):
        self.count += 1
        if len(self.first) < 3:
            self.first.append(where)


# record by record, every record alike but the name records that hold the old name against the new
def compare_gds(path, signed, top, signed_top):
    new = path.read_bytes()
    old = signed.read_bytes()
    records = 0
    renamed = 0
    differences = Differences()
    for ours, theirs in zip_longest(gds_records(new), gds_records(old)):
        records += 1
        if ours is None or theirs is None:
            differences.add(f"record {records}: one file ends before the other")
            break
        ours_bytes = new[ours[0]:ours[2]]
        theirs_bytes = old[theirs[0]:theirs[2]]
        if ours_bytes == theirs_bytes:
            continue
        if (ours[1] == theirs[1] and ours[1] in (STRNAME, SNAME) and ours_bytes[3] == theirs_bytes[3]
                and gds_value(new, *ours[::2]) == top and gds_value(old, *theirs[::2]) == signed_top):
            renamed += 1
            continue
        differences.add(f"record {records} (type 0x{ours[1]:02x} at byte {ours[0]}, "
                        f"0x{theirs[1]:02x} at byte {theirs[0]} in {signed.name})")
    else:
        if new[ours[2]:] != old[theirs[2]:]:
            differences.add("the bytes after ENDLIB")
    return records, renamed, differences


# line by line, with the new name mapped back to the old
def compare_text(path, signed, top, signed_top):
    new = top.encode()
    old = signed_top.encode()
    token = re.compile(rb"(?<![%s])%s(?![%s])" % (NAME_CHARS, re.escape(old), NAME_CHARS))
    lines = 0
    renamed = 0
    left = Differences()
    differences = Differences()
    with path.open("rb") as ours, signed.open("rb") as theirs:
        for ours_line, theirs_line in zip_longest(ours, theirs):
            lines += 1
            if ours_line is None or theirs_line is None:
                differences.add(f"line {lines}: one file ends before the other")
                break
            if old in ours_line and token.search(ours_line):
                left.add(lines)
            if new in ours_line:
                renamed += ours_line.count(new)
                ours_line = ours_line.replace(new, old)
            if new in theirs_line:
                differences.add(f"line {lines}: {signed.name} holds {top} already")
            elif ours_line != theirs_line:
                differences.add(f"line {lines}")
    return lines, renamed, left, differences


def check_renamed(present, top, corners, signed_dir, signed_top):
    # read the cell name at every naming place
    names = {}
    for path in present:
        corner = next((c for c in corners if path.name == f"{top}_{c}.lib"), None)
        try:
            found = view_names(path, top, corner, signed_top)
        except (ValueError, OSError) as error:
            fail(f"{path}: cell names not read, {error}")
            continue
        if not found:
            fail(f"{path}: names no cell")
        names[path] = found
    seen = sorted({name for found in names.values() for _, name in found})
    if seen != [top]:
        for path, found in names.items():
            for place, name in found:
                if name != top:
                    fail(f"{path.name}: {place} is {name}, not {top}")
        fail(f"the views carry {len(seen)} cell names {seen[:6]}, expected {top} alone")
    else:
        places = sum(len(found) for found in names.values())
        print(f"views_check: {top} is the cell name in {len(names)} views, {places} places")

    # compare each view with its signed-off source, the name mapped back
    for path in present:
        signed = signed_dir / (signed_top + path.name[len(top):])
        if not signed.is_file():
            fail(f"{signed} is missing, so {path.name} is not compared")
            continue
        try:
            if path.suffix == ".gds":
                units, renamed, differences = compare_gds(path, signed, top, signed_top)
                left = Differences()
                unit = "records"
            else:
                units, renamed, left, differences = compare_text(path, signed, top, signed_top)
                unit = "lines"
        except (ValueError, OSError) as error:
            fail(f"{path} and {signed}: not compared, {error}")
            continue
        if differences.count:
            fail(f"{path.name} differs from {signed.name} beyond the name, {differences.count} {unit} in all, "
                 f"first {differences.first}")
        if left.count:
            fail(f"{path.name} still names {signed_top}, {left.count} lines in all, first {left.first}")
        expected = len(names.get(path, []))
        if path.suffix != ".gds" and renamed != expected:
            fail(f"{path.name} holds {top} {renamed} times against {expected} naming places")
        if not differences.count and not left.count:
            print(f"views_check: {path.name}: {units} {unit} match {signed.name} with {renamed} names mapped back")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signed", type=Path, help="signed-off views of a renamed revision")
    parser.add_argument("--signed-top", help="cell name of the signed-off views")
    args = parser.parse_args()
    if bool(args.signed) != bool(args.signed_top):
        parser.error("--signed and --signed-top go together")
    top = args.top
    folder = args.dir

    # list the expected views
    expected = [folder / f"{top}.gds", folder / f"{top}.lef", folder / f"{top}.v"]
    expected += [folder / f"{top}_{corner}.lib" for corner in args.corners]
    expected += [folder / f"{top}_{corner}.spef" for corner in args.corners]
    expected += [folder / f"{top}_{mode}.sdc" for mode in args.modes]
    print(f"views_check: {len(expected)} views expected in {folder}")
    present = []
    for path in expected:
        if not path.is_file():
            fail(f"{path} is missing")
        elif path.stat().st_size == 0:
            fail(f"{path} is empty")
        else:
            present.append(path)

    # check that each present view ends as its format requires
    endings = {
        ".gds": rb"\x00\x04\x04\x00\x00*$",
        ".lef": rb"END LIBRARY\s*$",
        ".v": rb"endmodule\s*$",
        ".sdc": rb"\S",
        ".spef": rb"\S",
    }
    for path in present:
        if path.suffix in endings and not ends_with(path, endings[path.suffix]):
            fail(f"{path} does not end as a {path.suffix[1:]} file does, so it is cut short")
    for path in (p for p in present if p.suffix == ".sdc"):
        if "create_clock" not in path.read_text():
            fail(f"{path} creates no clock")
    for path in (p for p in present if p.suffix == ".spef"):
        with path.open() as handle:
            head = handle.read(4096)
        if f'*DESIGN "{top}"' not in head:
            fail(f"{path} is no SPEF of {top}")

    # take the ports from the netlist
    netlist = folder / f"{top}.v"
    ports = netlist_ports(netlist) if netlist in present else None
    if not ports:
        fail(f"no ports read from {netlist}, so no pin list is checked")
    elif "clk" not in ports:
        fail(f"{netlist} has no clk port")
    else:
        print(f"views_check: {len(ports)} port bits in {netlist.name}")

    # compare each Liberty view with the ports
    for path in (p for p in present if p.suffix == ".lib"):
        pins, clock = liberty_pins(path, top)
        if pins is None:
            continue
        if not clock:
            fail(f"{path}: no clk pin with clock : true")
        if ports:
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
            if missing:
                fail(f"{path}: {len(missing)} ports have no pin, first {missing[:5]}")
            if extra:
                fail(f"{path}: {len(extra)} pins are no port, first {extra[:5]}")
            if turned:
                fail(f"{path}: {len(turned)} pins differ in direction, first {turned[:5]}")
        print(f"views_check: {path.name}: {len(pins)} pins, clk {'found' if clock else 'missing'}")

    # compare the abstract's signal pins with the ports
    lef = folder / f"{top}.lef"
    if lef in present and ports:
        text = lef.read_text()
        lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\s).)*?USE\s+SIGNAL", text, re.M | re.S))
        if lef_pins != set(ports):
            fail(f"{lef}: {len(lef_pins)} signal pins against {len(ports)} ports")
        else:
            print(f"views_check: {lef.name}: {len(lef_pins)} signal pins")

    # hold a renamed revision to one cell name and to its signed-off views
    if args.signed:
        check_renamed(present, top, args.corners, args.signed, args.signed_top)

    if failures:
        print(f"views_check: FAIL, {len(failures)} faults in {folder}")
        return 1
    print(f"views_check: PASS, {len(expected)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
