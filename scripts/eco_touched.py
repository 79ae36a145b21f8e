#!/usr/bin/env python3
"""Instances touched by an ECO"""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

# Sections whose contents are not needed. Each is skipped up to its END line.
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
    "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
}
STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
    "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT",
}
PIN_KEYWORDS = {
    "NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
    "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}


class DefError(Exception):
    pass


class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master):
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None

    def place(self):
        return (self.status, self.x, self.y, self.orient)


def parse_component(tokens, where):
    """One statement of the COMPONENTS section, split into tokens, ';' last."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("%s: unparsed component: %s" % (where, " ".join(tokens)))
    component = Component(tokens[2])
    index = 3
    end = len(tokens) - 1

    def take(count):
        nonlocal index
        if index + count > end:
            raise DefError("%s: unparsed component %s, it ends early" % (where, tokens[1]))
        values = tokens[index:index + count]
        index += count
        return values

    while index < end:
        if tokens[index] != "+":
            raise DefError("%s: unparsed component %s near '%s'" % (where, tokens[1], tokens[index]))
        index += 1
        keyword = take(1)[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            opening, x, y, closing, orient = take(5)
            if opening != "(" or closing != ")" or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y) \
                    or orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise DefError("%s: unparsed placement of component %s" % (where, tokens[1]))
            component.status, component.x, component.y, component.orient = keyword, int(x), int(y), orient
        elif keyword == "UNPLACED":
            component.status = "UNPLACED"
        elif keyword in ("EEQMASTER", "SOURCE", "WEIGHT", "REGION", "MASKSHIFT"):
            take(1)
        elif keyword == "ROUTEHALO":
            take(3)
        elif keyword == "HALO":
            if index < end and tokens[index] == "SOFT":
                index += 1
            take(4)
        elif keyword == "PROPERTY":
            take(2)
            while index + 1 < end and tokens[index] != "+":
                take(2)
        else:
            raise DefError("%s: unknown keyword + %s in component %s" % (where, keyword, tokens[1]))
    return component


def parse_pin(tokens, where):
    """Check one PINS statement and return its name with its text, spacing normalised."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("%s: unparsed pin: %s" % (where, " ".join(tokens[:8])))
    for index, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[index + 1] not in PIN_KEYWORDS:
            raise DefError("%s: unknown keyword + %s in pin %s" % (where, tokens[index + 1], tokens[1]))
    return tokens[1], " ".join(tokens[2:])


def statements(lines, first_line, end_pattern, section, path):
    """Yield the ';'-terminated statements of a section with the line each starts on."""
    text = []
    start = None
    for number, line in lines:
        if end_pattern.match(line):
            if text:
                raise DefError("%s:%d: statement without ';' before END %s" % (path, start, section))
            return
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if start is None:
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, (" ".join(text)).replace(";", " ;").replace("(", " ( ").replace(")", " ) ").split()
            text = []
            start = None
        elif ";" in stripped:
            raise DefError("%s:%d: text after ';': %s" % (path, number, stripped))
    raise DefError("%s ends inside %s (from line %d), the file is cut short" % (path, section, first_line))


def read_def(path):
    """Components, pins and header of a DEF, with every section read to its END."""
    design = {"components": {}, "pins": {}, "name": None, "units": None}
    counts = {}
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        pending = ""
        for number, line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if ended:
                raise DefError("%s:%d: text after END DESIGN: %s" % (path, number, stripped[:60]))
            if pending:
                pending += " " + stripped
                if ";" in stripped:
                    pending = ""
                continue
            words = stripped.split()
            keyword = words[0]
            if stripped == "END DESIGN":
                ended = True
            elif keyword in ("COMPONENTS", "PINS"):
                match = re.fullmatch(r"%s\s+(\d+)\s*;" % keyword, stripped)
                if not match or keyword in counts:
                    raise DefError("%s:%d: unparsed section header: %s" % (path, number, stripped))
                counts[keyword] = int(match.group(1))
                end = re.compile(r"\s*END\s+%s\s*$" % keyword)
                for start, tokens in statements(lines, number, end, keyword, path):
                    where = "%s:%d" % (path, start)
                    if keyword == "COMPONENTS":
                        component = parse_component(tokens, where)
                        if tokens[1] in design["components"]:
                            raise DefError("%s: component %s appears twice" % (where, tokens[1]))
                        design["components"][tokens[1]] = component
                    else:
                        name, text = parse_pin(tokens, where)
                        if name in design["pins"]:
                            raise DefError("%s: pin %s appears twice" % (where, name))
                        design["pins"][name] = text
            elif keyword in SKIPPED_SECTIONS or keyword == "BEGINEXT":
                closing = "ENDEXT" if keyword == "BEGINEXT" else "END " + keyword
                for _, inside in lines:
                    if inside.strip() == closing:
                        break
                else:
                    raise DefError("%s ends inside %s (from line %d), the file is cut short" % (path, keyword, number))
            elif keyword in STATEMENTS:
                if keyword == "DESIGN":
                    design["name"] = words[1] if len(words) > 1 else None
                elif keyword == "UNITS":
                    design["units"] = stripped
                if ";" not in stripped:
                    pending = stripped
            else:
                raise DefError("%s:%d: unparsed line: %s" % (path, number, stripped[:80]))
    if pending:
        raise DefError("%s: the file is cut short inside: %s" % (path, pending[:80]))
    if not ended:
        raise DefError("%s has no END DESIGN, the file is cut short" % path)
    for section, text in (("DESIGN", design["name"]), ("UNITS", design["units"])):
        if text is None:
            raise DefError("%s has no %s statement" % (path, section))
    for section, table in (("COMPONENTS", design["components"]), ("PINS", design["pins"])):
        if section not in counts:
            raise DefError("%s has no %s section" % (path, section))
        if counts[section] != len(table):
            raise DefError("%s declares %d %s, %d were read" % (path, counts[section], section, len(table)))
    return design


def is_macro(master):
    return not FLAVOUR.search(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the routed base database")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=float, default=3.0, help="largest touched share that passes, percent")
    parser.add_argument("--show", type=int, default=5, help="instances listed per class")
    args = parser.parse_args()

    # read both layouts
    designs = []
    for label, path in (("base", args.base), ("eco", args.eco)):
        try:
            design = read_def(path)
        except (OSError, UnicodeDecodeError, DefError) as error:
            print("eco_touched: FAIL: %s" % error)
            return 1
        designs.append(design)
        print("eco_touched: %-4s %s, %d components, %d pins" % (label, path, len(design["components"]),
                                                               len(design["pins"])))
    base, eco = designs
    problems = []
    if base["name"] != eco["name"]:
        problems.append("the designs differ: %s and %s" % (base["name"], eco["name"]))
    if base["units"] != eco["units"]:
        problems.append("the units differ: '%s' and '%s'" % (base["units"], eco["units"]))

    # keep the logic cells and macros
    def counted(design):
        return {name: cell for name, cell in design["components"].items() if not PHYSICAL.match(cell.master)}

    base_cells = counted(base)
    eco_cells = counted(eco)
    left_out = len(base["components"]) - len(base_cells)
    for label, cells in (("base", base_cells), ("eco", eco_cells)):
        unplaced = sorted(name for name, cell in cells.items() if cell.status == "UNPLACED")
        if unplaced:
            problems.append("%d %s instances are not placed (%s)" % (len(unplaced), label, ", ".join(unplaced[:3])))

    # sort the differences into classes
    touched = {"added": [], "removed": [], "resized": [], "vt_swapped": [], "moved": []}
    for name, cell in eco_cells.items():
        if name not in base_cells:
            touched["added"].append(name)
    for name, cell in base_cells.items():
        after = eco_cells.get(name)
        if after is None:
            touched["removed"].append(name)
            continue
        if after.master != cell.master:
            if FLAVOUR.sub("", after.master) == FLAVOUR.sub("", cell.master):
                touched["vt_swapped"].append(name)
            else:
                touched["resized"].append(name)
        if (after.x, after.y, after.orient) != (cell.x, cell.y, cell.orient):
            touched["moved"].append(name)
    distinct = set()
    for label, names in touched.items():
        names.sort()
        distinct.update(names)
        listed = ", ".join(names[:args.show]) + (", ..." if len(names) > args.show else "")
        print("eco_touched: %-10s %6d%s" % (label, len(names), "  (%s)" % listed if names else ""))
    share = 100.0 * len(distinct) / len(base_cells) if base_cells else 100.0
    print("eco_touched: %d of %d base instances touched, %.2f %% (limit %.1f %%, %d instances)"
          % (len(distinct), len(base_cells), share, args.limit, int(len(base_cells) * args.limit / 100.0)))
    print("eco_touched: the count takes in the macros and leaves out the %d fill, decap and tap cells"
          " (FILLER*, DECAP*, TAPCELL*) of the base" % left_out)
    if not base_cells:
        problems.append("the base has no logic cells")
    elif share > args.limit:
        problems.append("%.2f %% of the instances are touched, over %.1f %%" % (share, args.limit))

    # check the macros
    base_macros = {name: cell for name, cell in base_cells.items() if is_macro(cell.master)}
    eco_macros = {name: cell for name, cell in eco_cells.items() if is_macro(cell.master)}
    for name, cell in sorted(base_macros.items()):
        after = eco_macros.get(name)
        if after is None:
            problems.append("macro %s is missing" % name)
        elif after.master != cell.master or after.place() != cell.place():
            problems.append("macro %s changed from %s %s ( %s %s ) %s to %s %s ( %s %s ) %s"
                            % ((name, cell.master) + cell.place() + (after.master,) + after.place()))
    for name in sorted(set(eco_macros) - set(base_macros)):
        problems.append("macro %s is new" % name)
    print("eco_touched: %d macros in the base, %d after" % (len(base_macros), len(eco_macros)))

    # check the pins
    changed_pins = sorted(name for name in base["pins"] if eco["pins"].get(name) != base["pins"][name])
    new_pins = sorted(set(eco["pins"]) - set(base["pins"]))
    for name in changed_pins[:args.show]:
        problems.append("pin %s %s" % (name, "is missing" if name not in eco["pins"] else "changed"))
    for name in new_pins[:args.show]:
        problems.append("pin %s is new" % name)
    if len(changed_pins) + len(new_pins) > 2 * args.show:
        problems.append("%d pins changed, %d are new" % (len(changed_pins), len(new_pins)))
    print("eco_touched: %d pins in the base, %d changed or missing, %d new" % (len(base["pins"]), len(changed_pins),
                                                                            len(new_pins)))

    # check the registers
    registers = sorted(name for name, cell in base_cells.items() if SEQUENTIAL.match(cell.master))
    lost = [name for name in registers if name not in eco_cells or not SEQUENTIAL.match(eco_cells[name].master)]
    for name in lost[:args.show]:
        problems.append("register %s of the base is %s" % (name, "missing" if name not in eco_cells else
                                                           "no longer sequential (%s)" % eco_cells[name].master))
    if len(lost) > args.show:
        problems.append("%d registers of the base are missing in all" % len(lost))
    print("eco_touched: %d registers in the base, %d missing" % (len(registers), len(lost)))

    for problem in problems:
        print("eco_touched: %s" % problem)
    if problems:
        print("eco_touched: FAIL, %d problems" % len(problems))
        return 1
    print("eco_touched: PASS, %.2f %% touched (limit %.1f %%), macros, pins and registers kept" % (share, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
