#!/usr/bin/env python3
"""Check the hand-off views of one revision."""

import argparse
import re
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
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

    if failures:
        print(f"views_check: FAIL, {len(failures)} faults in {folder}")
        return 1
    print(f"views_check: PASS, {len(expected)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
