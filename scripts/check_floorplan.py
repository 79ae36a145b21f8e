#!/usr/bin/env python3
"""Floorplan and scan check of the placed Hirta-MTM layout"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Settings  # noqa: E402
from bump_plan import edge_strips  # noqa: E402

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90",
                "FE": "MY90"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SPECIALNETS",
                    "FILLS", "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TRACKS", "GCELLGRID",
                      "TECHNOLOGY", "HISTORY"}


class CheckError(Exception):
    pass


def progress(text):
    print("check_floorplan: " + text, flush=True)


def read_lef(paths):
    """Macros with class, size and pin directions and pin x range; routing layers in order; sites."""
    macros, layers, sites = {}, [], {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = site = None
        layer = None
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}, "pin_x": []}
                macros[words[1]] = macro
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and site and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif macro is not None:
                if key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif key == "RECT" and pin and macro["pins"][pin]["use"] == "SIGNAL":
                    macro["pin_x"] += [float(words[1]), float(words[3])]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
                layer = None
    return macros, layers, sites


def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def read_def(path):
    with open(path) as handle:
        statements = handle.read().split(";")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "die": None, "units": None}
    section = None
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        # the END of a section shares the text of the statement that follows it
        while section and re.match(r"END\s+%s\b" % section, statement):
            statement = statement[len("END " + section):].strip()
            section = None
        if not statement:
            continue
        if section:
            if section not in SKIPPED_SECTIONS:
                parse_item(design, section, statement)
            continue
        words = tokens_of(statement)
        key = words[0]
        if key == "END" and words[1:2] == ["DESIGN"]:
            break
        if key == "UNITS":
            design["units"] = float(words[3])
        elif key in SKIPPED_STATEMENTS:
            continue
        elif key == "DIEAREA":
            design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif key == "ROW":
            design["rows"].append({"x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                                   "step": int(words[11]) if len(words) > 11 else 0})
        elif key in SKIPPED_SECTIONS or key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            section = key
        else:
            raise CheckError("cannot parse DEF statement starting %r" % statement[:60])
    if section:
        raise CheckError("section %s has no end" % section)
    for key in ("die", "units"):
        if design[key] is None:
            raise CheckError("DEF has no %s" % key.upper())
    return design


def parse_item(design, section, item):
    if not item.startswith("-"):
        raise CheckError("cannot parse %s entry %r" % (section, item[:60]))
    words = tokens_of(item[1:])
    if section == "COMPONENTS":
        name, master = words[0], words[1]
        status = None
        for number, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = (word, int(words[number + 2]), int(words[number + 3]), words[number + 5])
        if status is None:
            raise CheckError("component %s is not placed" % name)
        design["components"][name] = {"master": master, "status": status[0], "x": status[1], "y": status[2],
                                      "orient": status[3]}
    elif section == "PINS":
        name = words[0]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "layer": None,
               "place": None}
        for number, word in enumerate(words):
            if word == "+" and number + 1 < len(words):
                key = words[number + 1]
                if key == "NET":
                    pin["net"] = words[number + 2]
                elif key == "DIRECTION":
                    pin["direction"] = words[number + 2]
                elif key == "USE":
                    pin["use"] = words[number + 2]
                elif key == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[number + 2]
                elif key in ("PLACED", "FIXED") and pin["place"] is None:
                    pin["place"] = (int(words[number + 3]), int(words[number + 4]))
        design["pins"][name] = pin
    elif section == "NETS":
        name = words[0]
        connections = []
        number = 1
        while number < len(words) and words[number] == "(":
            end = words.index(")", number)
            connections.append(tuple(words[number + 1:end]))
            number = end + 1
        if number < len(words) and words[number] != "+":
            raise CheckError("cannot parse net %s near %r" % (name, words[number]))
        layers = [words[n + 1] for n in range(number, len(words) - 1) if words[n] in ("ROUTED", "NEW", "FIXED")]
        design["nets"][name] = {"connections": connections, "layers": layers}
    elif section == "BLOCKAGES":
        if words[0] == "PLACEMENT":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            soft = "SOFT" in words or "PARTIAL" in words
            if len(numbers) != 4 and not soft:
                raise CheckError("cannot parse placement blockage %r" % item[:60])
            design["blockages"].append({"box": numbers[-4:], "soft": soft})


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, summary):
        if problems:
            self.failed += 1
            progress("%s: FAIL (%s)" % (name, summary))
            for problem in problems[:20]:
                progress("  %s" % problem)
            if len(problems) > 20:
                progress("  and %d more" % (len(problems) - 20))
        else:
            self.passed += 1
            progress("%s: ok (%s)" % (name, summary))


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def index_of(name):
    found = re.search(r"\\?\[(\d+)\\?\]", name) or re.search(r"(\d+)", name)
    if not found:
        raise CheckError("no index in macro name %s" % name)
    return int(found.group(1))


class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.unit = design["units"]
        self.components = design["components"]
        for name, component in self.components.items():
            if component["master"] not in macros:
                raise CheckError("no LEF for %s of %s" % (component["master"], name))
        self.pins_of = defaultdict(dict)
        self.port_net = {}
        self.net_of_port = {}
        for net, record in design["nets"].items():
            for connection in record["connections"]:
                if len(connection) != 2:
                    raise CheckError("cannot parse a connection of net %s" % net)
                inst, pin = connection
                if inst == "PIN":
                    self.net_of_port[pin] = net
                else:
                    if inst not in self.components:
                        raise CheckError("net %s names missing instance %s" % (net, inst))
                    self.pins_of[inst][pin] = net

    def box(self, name):
        component = self.components[name]
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + round(width * self.unit),
                component["y"] + round(height * self.unit))

    def direction(self, inst, pin):
        return self.macros[self.components[inst]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.design["nets"][net]["connections"]:
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def master(self, inst):
        return self.components[inst]["master"]


def check_utilization(check, settings, layout, core):
    area = 0.0
    for name, component in layout.components.items():
        macro = layout.macros[component["master"]]
        # skip fill and decap, which a routed layout adds to every gap
        if macro["class"] == "CORE SPACER" or macro["name"].startswith("DECAP"):
            continue
        width, height = macro["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.unit ** 2
    utilization = 100.0 * area / core_area
    target = settings.number("target_utilization")
    tolerance = settings.number("utilization_tolerance")
    problems = []
    if abs(utilization - target) > tolerance:
        problems.append("utilization %.1f %% is outside %.1f +- %.1f %%" % (utilization, target, tolerance))
    check.result("utilization", problems, "%.1f %% of a %.0f um2 core, target %.1f +- %.1f %%"
                 % (utilization, core_area, target, tolerance))


def check_outline(check, settings, layout, die):
    """A derivative's outline against its die area limit, aspect bounds and pad strip limit."""
    width, height = (die[2] - die[0]) / layout.unit, (die[3] - die[1]) / layout.unit
    limit = settings.number("die_area_limit")
    aspect = settings.number("aspect_ratio")
    spread = settings.number("aspect_tolerance") * aspect
    margin, pitch, size = (settings.number(name) for name in ("core_margin", "bump_pitch", "bump_size"))
    strips = edge_strips(width, margin, pitch, size) + edge_strips(height, margin, pitch, size)
    problems = []
    if width * height > limit:
        problems.append("die %.3f x %.3f um = %.1f um2 exceeds %.1f um2" % (width, height, width * height, limit))
    if abs(width / height - aspect) > spread:
        problems.append("aspect %.3f:1 is outside %.2f +- %.2f" % (width / height, aspect, spread))
    if max(strips) > settings.number("pad_strip_limit"):
        problems.append("pad strips %s um exceed %.1f um" % (" ".join("%.1f" % strip for strip in strips),
                                                             settings.number("pad_strip_limit")))
    frozen = settings.numbers("frozen_outline")
    if frozen and any(abs(got - want) > 0.0005 for got, want in zip((width, height), frozen)):
        problems.append("die %.3f x %.3f um is not the frozen %.3f x %.3f" % (width, height, *frozen))
    check.result("outline", problems, "die %.3f x %.3f um = %.1f um2, %.3f:1, pad strips up to %.1f um"
                 % (width, height, width * height, width / height, max(strips)))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(check, settings, layout, core, macro_names):
    problems = []
    hard = [blockage["box"] for blockage in layout.design["blockages"] if not blockage["soft"]]
    if not hard:
        problems.append("the layout has no hard placement blockage")
    cells = 0
    for name, component in layout.components.items():
        if name in macro_names:
            continue
        cells += 1
        box = layout.box(name)
        for blockage in hard:
            if overlaps(box, blockage):
                problems.append("%s (%s) lies in the keep-out %s" % (name, component["master"], blockage))
                break
    access = round(settings.number("pin_access") * layout.unit)
    for name in macro_names:
        component = layout.components[name]
        lef = layout.macros[component["master"]]
        x0, y0, x1, y1 = layout.box(name)
        pins_west = min(lef["pin_x"]) < lef["size"][0] / 2
        if ORIENTATIONS.get(component["orient"]) in ("MY", "MX90", "R180"):
            pins_west = not pins_west
        strip = (max(core[0], x0 - access), y0, x0) if pins_west else (x1, y0, min(core[2], x1 + access))
        if strip[2] - strip[0] <= 0:
            continue
        covered = any(b[0] <= strip[0] and b[2] >= strip[2] and b[1] <= strip[1] and b[3] >= y1 for b in hard)
        if not covered:
            problems.append("the pin edge of %s has no keep-out %.2f um wide" % (name, access / layout.unit))
    check.result("keep-outs", problems, "%d cells against %d hard keep-outs, %d macro pin edges"
                 % (cells, len(hard), len(macro_names)))


def check_pins(check, settings, layout, die):
    sides = settings.table("pin_sides")
    centre_pins = settings.words("centre_pins")
    allowed = {settings.text("horizontal_pin_layer"), settings.text("vertical_pin_layer")}
    problems = []
    count = 0
    for name, pin in layout.design["pins"].items():
        if pin["special"]:
            continue
        count += 1
        if pin["place"] is None:
            problems.append("port %s is not placed" % name)
            continue
        x, y = pin["place"]
        found = {"west": x <= die[0] + 500, "east": x >= die[2] - 500,
                 "south": y <= die[1] + 500, "north": y >= die[3] - 500}
        edge = [side for side, on in found.items() if on]
        planned = [side for side, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(bus_base(name), pattern) for pattern in patterns)]
        if len(planned) != 1:
            problems.append("port %s has %s planned sides" % (name, planned or "no"))
        elif edge != planned:
            problems.append("port %s is on %s, planned %s" % (name, edge or "no edge", planned[0]))
        if pin["layer"] not in allowed:
            problems.append("port %s is on %s, not on %s" % (name, pin["layer"], sorted(allowed)))
        if name in centre_pins and abs(x - (die[0] + die[2]) / 2) > 0.05 * (die[2] - die[0]):
            problems.append("port %s is %.1f um from the centre of the edge" % (name, abs(x - (die[0] + die[2]) / 2)
                                                                             / layout.unit))
    check.result("pin sides", problems, "%d ports" % count)


def check_macros(check, settings, layout, core, macro_names):
    problems = []
    allowed = settings.words("allowed_orientations")
    tables = sorted((n for n in macro_names if layout.master(n) == settings.text("table_master")
                     and fnmatch.fnmatchcase(n, settings.text("table_pattern"))), key=index_of)
    banks = sorted((n for n in macro_names if layout.master(n) == settings.text("bank_master")
                    and fnmatch.fnmatchcase(n, settings.text("bank_pattern"))), key=index_of)
    if len(tables) + len(banks) != len(macro_names):
        problems.append("macros that are neither tables nor banks")
    if not tables or not banks:
        problems.append("found %d tables and %d banks" % (len(tables), len(banks)))
    for name in macro_names:
        orient = ORIENTATIONS.get(layout.components[name]["orient"], layout.components[name]["orient"])
        if orient not in allowed:
            problems.append("%s is placed %s" % (name, orient))
        if layout.components[name]["status"] not in ("FIXED", "COVER"):
            problems.append("%s is not fixed" % name)
    check.result("macro orientation", problems[:], "%d macros in %s" % (len(macro_names), "/".join(allowed)))

    problems = []
    north = (len(tables) + 1) // 2
    for number, name in enumerate(tables):
        x0, y0, x1, y1 = layout.box(name)
        if number < north and y1 != core[3]:
            problems.append("table %s is not flush with the north edge" % name)
        if number >= north and y0 != core[1]:
            problems.append("table %s is not flush with the south edge" % name)
    low, high = (core[1] + (core[3] - core[1]) * share for share in settings.numbers("bank_band"))
    middle = (core[0] + core[2]) / 2
    rows = {layout.box(name)[1] for name in banks}
    if len(rows) > 1:
        problems.append("banks stand in %d rows" % len(rows))
    for number, name in enumerate(banks):
        x0, y0, x1, y1 = layout.box(name)
        if y0 < low or y1 > high:
            problems.append("bank %s at y %.2f..%.2f leaves the middle band %.2f..%.2f"
                            % (name, y0 / layout.unit, y1 / layout.unit, low / layout.unit, high / layout.unit))
        west = number < len(banks) // 2
        if west != (x1 <= middle):
            problems.append("bank %s is on the wrong side of the centre" % name)
        if number % 2 == 1:
            partner = banks[number - 1]
            orients = (ORIENTATIONS[layout.components[partner]["orient"]],
                       ORIENTATIONS[layout.components[name]["orient"]])
            if orients != ("R0", "MY") or layout.box(partner)[2] != x0:
                problems.append("banks %s and %s are no back-to-back pair" % (partner, name))
    check.result("macro positions", problems, "%d tables (%d north), %d banks" % (len(tables), north, len(banks)))


def clock_source(layout, net, cache):
    start = net
    if start in cache:
        return cache[start]
    source = ""
    for _ in range(100):
        if net is None:
            break
        driver = layout.driver(net)
        if driver is None:
            break
        inst, pin = driver
        if inst == "PIN":
            source = pin
            break
        master = layout.master(inst)
        if master.startswith("ICG"):
            net = layout.pins_of[inst].get("CLK")
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = layout.pins_of[inst].get("A")
        else:
            break
    cache[start] = source
    return source


def through_buffers(layout, net):
    for _ in range(100):
        if net is None:
            return None
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            return driver
        if not re.match(r"(BUF|INV|HB)", layout.master(driver[0])):
            return driver
        net = layout.pins_of[driver[0]].get("A")
    return None


def next_in_chain(layout, net, end_port):
    """Follow a net through buffers to the chain's next scan input or to its scan output port."""
    targets = set()
    queue, seen = [net], set()
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in layout.design["nets"][current]["connections"]:
            if inst == "PIN":
                if pin == end_port:
                    targets.add(("PIN", pin))
            elif pin == "SI" and layout.master(inst).startswith("SDF"):
                targets.add((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", layout.master(inst)):
                queue.append(layout.pins_of[inst].get("Y"))
    return targets


def check_chains(check, settings, layout):
    problems = []
    count = int(settings.number("scan_chains"))
    own = settings.words("own_chain_clocks")
    patterns = settings.words("sync_patterns")
    reset_ports = settings.words("reset_ports")
    cache = {}
    flops = [n for n, c in layout.components.items() if re.match(r"(DFF|SDF)", c["master"])]
    domain = {n: clock_source(layout, layout.pins_of[n].get("CLK"), cache) for n in flops}

    def first_stage(name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return True
        driver = through_buffers(layout, layout.pins_of[name].get("D"))
        if driver and driver[0] == "PIN":
            return driver[1] in reset_ports
        return bool(driver and driver[0] in domain and domain[driver[0]] != domain[name])

    chains = []
    on_chain = {}
    for number in range(count):
        start, end = "scan_in[%d]" % number, "scan_out[%d]" % number
        if start not in layout.net_of_port or end not in layout.net_of_port:
            problems.append("chain %d has no %s or %s net" % (number, start, end))
            continue
        net, chain = layout.net_of_port[start], []
        while True:
            targets = next_in_chain(layout, net, end)
            if len(targets) != 1:
                problems.append("chain %d breaks after %d flops (%s)" % (number, len(chain),
                                                                        sorted(targets) or "no next pin"))
                break
            inst, pin = targets.pop()
            if inst == "PIN":
                break
            if inst in on_chain:
                problems.append("%s is on chains %d and %d" % (inst, on_chain[inst], number))
                break
            on_chain[inst] = number
            chain.append(inst)
            net = layout.pins_of[inst].get("QN")
        chains.append(chain)
    lengths = defaultdict(list)
    for number, chain in enumerate(chains):
        if not chain:
            continue
        clocks = {domain[inst] for inst in chain}
        if len(clocks) != 1:
            problems.append("chain %d mixes clocks %s" % (number, sorted(clocks)))
            continue
        clock = clocks.pop()
        lengths[clock].append(len(chain))
        if chain and first_stage(chain[-1]):
            problems.append("chain %d ends on the synchronizer first stage %s" % (number, chain[-1]))
    for clock, values in lengths.items():
        if max(values) - min(values) > 1:
            problems.append("chains on %s are %d to %d flops long" % (clock, min(values), max(values)))
    for name in flops:
        if layout.master(name).startswith("SDF") and name not in on_chain:
            problems.append("scan flop %s is on no chain" % name)
        if not layout.master(name).startswith("SDF") and not first_stage(name):
            driver = through_buffers(layout, layout.pins_of[name].get("D"))
            if not (driver and driver[0] in domain and first_stage(driver[0])):
                problems.append("flop %s (%s) is neither a scan flop nor a synchronizer" % (name,
                                                                                        layout.master(name)))
    # the constraints expect the clocks with chains of their own on the last chain numbers
    owners = [bool(chain) and domain[chain[0]] in own for chain in chains]
    if owners != sorted(owners):
        problems.append("chains of %s are not the last ones: %s" % ("/".join(own), owners))
    summary = ", ".join("%s: %d chains of %s flops" % (clock, len(values),
                                                       "/".join(str(v) for v in sorted(set(values))))
                        for clock, values in sorted(lengths.items()))
    check.result("scan chains", problems, "%d chains (%s)" % (len(chains), summary or "none"))


def check_layers(check, settings, layout, layers):
    problems = []
    top = settings.text("max_signal_layer")
    if top not in layers:
        raise CheckError("max_signal_layer %s is no routing layer" % top)
    limit = layers.index(top)
    for name in ("signal_layers", "clock_layers"):
        low, high = settings.words(name)
        if layers.index(high) > limit or layers.index(low) > layers.index(high):
            problems.append("%s %s-%s reaches above %s" % (name, low, high, top))
    for name, pin in layout.design["pins"].items():
        if not pin["special"] and pin["layer"] and layers.index(pin["layer"]) > limit:
            problems.append("port %s is on %s" % (name, pin["layer"]))
    for name, net in layout.design["nets"].items():
        for layer in net["layers"]:
            if layer in layers and layers.index(layer) > limit:
                problems.append("net %s is routed on %s" % (name, layer))
                break
    check.result("routing layers", problems, "signals %s, clocks %s, up to %s"
                 % ("-".join(settings.words("signal_layers")), "-".join(settings.words("clock_layers")), top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "layout", "2_place.def"),
                        help="placed DEF (default build/layout/2_place.def)")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.tcl"),
                        help="layout settings (default flow/config.tcl)")
    args = parser.parse_args()
    check = Check()
    try:
        overlay = os.environ.get("LAYOUT_OVERLAY", "")
        progress("reading %s%s" % (args.settings, " with " + overlay if overlay else ""))
        settings = Settings(args.settings)
        lefs = [settings.text("tech_lef")] + settings.words("cell_lefs") + settings.words("macro_lefs")
        progress("reading %d LEF files" % len(lefs))
        macros, layers, sites = read_lef(lefs)
        progress("reading %s" % args.def_file)
        design = read_def(args.def_file)
        layout = Layout(design, macros)
        progress("%d components, %d nets, %d pins, %d blockages" % (len(design["components"]), len(design["nets"]),
                                                                   len(design["pins"]), len(design["blockages"])))
        if not design["rows"]:
            raise CheckError("DEF has no rows")
        site_height = round(sites[settings.text("site")][1] * layout.unit)
        core = [min(r["x"] for r in design["rows"]), min(r["y"] for r in design["rows"]),
                max(r["x"] + r["count"] * r["step"] for r in design["rows"]),
                max(r["y"] for r in design["rows"]) + site_height]
        die = design["die"]
        macro_names = [n for n, c in layout.components.items() if macros[c["master"]]["class"].startswith("BLOCK")]
        check_utilization(check, settings, layout, core)
        if "die_area_limit" in settings.values:
            check_outline(check, settings, layout, die)
        check_keepouts(check, settings, layout, core, macro_names)
        check_pins(check, settings, layout, die)
        check_macros(check, settings, layout, core, macro_names)
        check_chains(check, settings, layout)
        check_layers(check, settings, layout, layers)
    except (CheckError, KeyError, ValueError, IndexError, OSError, RuntimeError) as error:
        progress("error: %s" % error)
        check.failed += 1
    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
