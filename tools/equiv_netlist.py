#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import re
import sys


def remove_outputs(text, top, ports):
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv_netlist: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist: no port {' '.join(missing)} in {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equiv_netlist.py TOP IN.v OUT.v [PORT...]")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    if ports:
        text = remove_outputs(text, top, ports)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: {target}, removed outputs: {' '.join(ports) or 'none'}")


if __name__ == "__main__":
    main()
