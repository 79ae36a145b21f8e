#!/usr/bin/env python3
"""Hirta-MTM outline, macro and pin plan"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from flow_settings import Settings  # noqa: E402
from bump_plan import PlanError as BumpError, edge_strips  # noqa: E402


PIN_DEPTH = 0.24
PIN_WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


class PlanError(Exception):
    pass


def read_facts(path):
    facts = {"macros": [], "ports": [], "flops": {}, "masters": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "macro":
                facts["macros"].append({"name": words[1], "master": words[2],
                                        "width": float(words[3]), "height": float(words[4])})
            elif kind == "port":
                facts["ports"].append((words[1], words[2]))
            elif kind == "flop":
                facts["flops"][words[1]] = int(words[2])
            elif kind == "master":
                facts["masters"][words[1]] = float(words[2])
            else:
                facts[kind] = [float(word) for word in words[1:]]
    for key in ("site", "cell_area", "tap_area", "m4_pitch", "m5_pitch"):
        if key not in facts:
            raise PlanError("%s gives no %s" % (path, key))
    return facts


def dbu(value):
    return int(round(value * 1000))


def lcm_um(first, second):
    first, second = dbu(first), dbu(second)
    return first * second // math.gcd(first, second) / 1000.0


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def index_of(name):
    found = re.search(r"\\?\[(\d+)\\?\]", name) or re.search(r"(\d+)", name)
    if not found:
        raise PlanError("no index in macro name %s" % name)
    return int(found.group(1))


def outline(settings, facts, log):
    """Size the core so that cells, taps and macros fill the target utilization after placement."""
    site_width, row_height = facts["site"]
    grid_x = lcm_um(site_width, facts["m5_pitch"][0])
    grid_y = lcm_um(row_height, facts["m4_pitch"][0])

    cells = facts["cell_area"][0]
    scan = 0.0
    for master, count in facts["flops"].items():
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if twin not in facts["masters"] or master not in facts["masters"]:
            raise PlanError("no scan twin area for %s" % master)
        scan += count * (facts["masters"][twin] - facts["masters"][master])
    growth = settings.number("placement_growth") * (cells + scan)
    macros = sum(macro["width"] * macro["height"] for macro in facts["macros"])
    target = settings.number("target_utilization") / 100.0
    aspect = settings.number("aspect_ratio")

    # Taps depend on the outline, so start without them. A row holds about 2.5 pieces between macros, each
    # with two end caps, and a tap every tap distance in every second row.
    taps = 0.0
    for _ in range(3):
        core = (cells + scan + growth + taps + macros) / target
        rows = math.sqrt(core / aspect) / row_height
        per_row = 5 + math.sqrt(core * aspect) / settings.number("tap_distance") / 2
        taps = rows * per_row * facts["tap_area"][0]

    height = snap(math.sqrt(core / aspect), grid_y)
    width = snap(core / height, grid_x)
    if "die_area_limit" in settings.values:
        width, height = search_outline(settings, core, aspect, grid_x, grid_y, log)
    log.append("standard cells from synthesis      %9.1f um2" % cells)
    log.append("scan flops over plain flops        %9.1f um2" % scan)
    log.append("placement growth %4.1f %%           %9.1f um2" % (100 * settings.number("placement_growth"), growth))
    log.append("taps (estimate)                    %9.1f um2" % taps)
    log.append("macros (%d)                        %9.1f um2" % (len(facts["macros"]), macros))
    log.append("total after placement              %9.1f um2" % (cells + scan + growth + taps + macros))
    log.append("core at %.1f %%                     %9.1f um2" % (100 * target, core))
    log.append("core %.3f x %.3f um (%.3f:1, grid %.3f x %.3f) = %.1f um2, expected utilization %.1f %%"
               % (width, height, width / height, grid_x, grid_y, width * height,
                  100 * (cells + scan + growth + taps + macros) / (width * height)))
    return width, height, grid_x, grid_y


def search_outline(settings, core, aspect, grid_x, grid_y, log):
    """The grid core nearest the target area within the die area limit, the aspect bounds and the pad strip limit."""
    margin = settings.number("core_margin")
    limit = settings.number("die_area_limit")
    spread = settings.number("aspect_tolerance") * aspect
    strip_limit = settings.number("pad_strip_limit")
    pitch, size = settings.number("bump_pitch"), settings.number("bump_size")
    best = None
    rows = int(math.sqrt(core / (aspect - spread)) / grid_y) + 2
    for row in range(int(math.sqrt(core / (aspect + spread)) / grid_y) - 1, rows + 1):
        height = round(row * grid_y, 3)
        for column in range(int(core / height / grid_x) - 40, int(core / height / grid_x) + 41):
            width = round(column * grid_x, 3)
            die_width, die_height = width + 2 * margin, height + 2 * margin
            if die_width * die_height > limit or abs(die_width / die_height - aspect) > spread:
                continue
            try:
                strips = edge_strips(die_width, margin, pitch, size) + edge_strips(die_height, margin, pitch, size)
            except BumpError:
                continue
            if max(strips) > strip_limit:
                continue
            # Prefer the aspect nearest the plan among cores within half a percent of the target area.
            key = (int(abs(width * height - core) / (0.005 * core)), abs(die_width / die_height - aspect))
            if best is None or key < best[0]:
                best = (key, width, height, strips)
    if best is None:
        raise PlanError("no core on the %.3f x %.3f grid fits a %.1f um2 die at %.2f +- %.2f:1 with pad strips up to "
                        "%.1f um" % (grid_x, grid_y, limit, aspect, spread, strip_limit))
    _, width, height, strips = best
    log.append("outline search: die %.3f x %.3f um = %.1f um2 (limit %.1f), pad strips %s um (limit %.1f)"
               % (width + 2 * margin, height + 2 * margin, (width + 2 * margin) * (height + 2 * margin), limit,
                  " ".join("%.1f" % strip for strip in strips), strip_limit))
    return width, height


def place_macros(settings, facts, width, height, grid_x, grid_y, margin):
    tables = sorted((m for m in facts["macros"] if m["master"] == settings.text("table_master")
                     and fnmatch.fnmatchcase(m["name"], settings.text("table_pattern"))),
                    key=lambda m: index_of(m["name"]))
    banks = sorted((m for m in facts["macros"] if m["master"] == settings.text("bank_master")
                    and fnmatch.fnmatchcase(m["name"], settings.text("bank_pattern"))),
                   key=lambda m: index_of(m["name"]))
    if not tables or not banks:
        raise PlanError("found %d tables and %d banks" % (len(tables), len(banks)))
    if len(tables) + len(banks) != len(facts["macros"]):
        raise PlanError("macros that are neither table nor bank: %s" % [m["name"] for m in facts["macros"]
                        if m not in tables and m not in banks])
    places = []

    # banks: back-to-back pairs in one row across the middle, pins facing the channels
    pairs = (len(banks) + 1) // 2
    strip = settings.number("side_strip") * width
    y = margin + snap((height - banks[0]["height"]) / 2, grid_y)
    columns = []
    for number, bank in enumerate(banks):
        pair, side = divmod(number, 2)
        centre = margin + snap(strip + (width - 2 * strip) * (2 * pair + 1) / (2 * pairs), grid_x)
        x = centre - bank["width"] if side == 0 else centre
        places.append(dict(bank, x=round(x, 3), y=y, orient="R0" if side == 0 else "MY", role="bank", band="middle"))
        if side == 0:
            columns.append(centre)

    # tables: back-to-back pairs in the gaps between bank columns, outer gaps first
    middle = margin + width / 2
    table_width = tables[0]["width"]
    slots = sorted(((columns[k] + columns[k + 1]) / 2 for k in range(len(columns) - 1)),
                   key=lambda x: -abs(x - middle))

    # first half of the engines flush north, the rest flush south
    engines = len(tables)
    north = (engines + 1) // 2
    for band, chosen in (("north", tables[:north]), ("south", tables[north:])):
        count = (len(chosen) + 1) // 2
        if count > len(slots):
            raise PlanError("%d tables for %d slots in the %s band" % (len(chosen), len(slots), band))
        y = margin + (height - tables[0]["height"] if band == "north" else 0.0)
        for number, centre in enumerate(sorted(slots[:count])):
            group = chosen[2 * number:2 * number + 2]
            left = margin + snap(centre - margin - table_width * len(group) / 2, grid_x)
            for side, table in enumerate(group):
                if len(group) == 2:
                    orient = "R0" if side == 0 else "MY"
                else:
                    orient = "MY" if centre < middle else "R0"
                places.append(dict(table, x=round(left + side * table_width, 3), y=y, orient=orient,
                                   role="table", band=band))

    low, high = (margin + height * share for share in settings.numbers("bank_band"))
    for place in places:
        if place["role"] == "bank" and not (low <= place["y"] and place["y"] + place["height"] <= high):
            raise PlanError("bank %s at y %.2f..%.2f leaves the band %.2f..%.2f"
                            % (place["name"], place["y"], place["y"] + place["height"], low, high))
        if dbu(place["y"]) % dbu(facts["m4_pitch"][0]):
            raise PlanError("%s at y %.3f is off the M4 tracks" % (place["name"], place["y"]))
    return places


def check_row_pieces(settings, places, width, height, margin):
    """Rows between two macros or a macro and the core edge are either absent or long enough for taps."""
    halo = settings.number("pin_access")
    shortest = settings.number("min_row_piece")
    for place in places:
        low = place["y"] - settings.number("macro_halo")
        high = place["y"] + place["height"] + settings.number("macro_halo")
        edges = [margin, margin + width]
        for other in places:
            if other is not place and other["y"] < high and other["y"] + other["height"] > low:
                edges += [other["x"], other["x"] + other["width"]]
        left = max([edge for edge in edges if edge <= place["x"] + 1e-6])
        right = min([edge for edge in edges if edge >= place["x"] + place["width"] - 1e-6])
        for gap, edge in ((place["x"] - left, left), (right - place["x"] - place["width"], right)):
            piece = gap - (halo if edge in (margin, margin + width) else 2 * halo)
            if gap > 1e-6 and piece < shortest:
                raise PlanError("a row piece of %.2f um beside %s gets no tap" % (piece, place["name"]))


def keepouts(settings, places, width, height, margin):
    """Keep-outs match the rows that the taps step cuts, so that no tap lies under one."""
    halo = settings.number("macro_halo")
    access = settings.number("pin_access")
    boxes = []
    for place in places:
        box = [max(margin, place["x"] - access), max(margin, place["y"] - halo),
               min(margin + width, place["x"] + place["width"] + access),
               min(margin + height, place["y"] + place["height"] + halo)]
        boxes.append([round(value, 3) for value in box])
    return boxes


def bus_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def spread(count, intervals):
    """Positions of count pins spread evenly over a set of intervals."""
    total = sum(high - low for low, high in intervals)
    if count == 0:
        return []
    if total <= 0:
        raise PlanError("no room for %d pins" % count)
    step = total / count
    positions = []
    for number in range(count):
        offset = (number + 0.5) * step
        for low, high in intervals:
            if offset <= high - low:
                positions.append(low + offset)
                break
            offset -= high - low
    return positions


def cut(intervals, blocked):
    for block_low, block_high in blocked:
        pieces = []
        for low, high in intervals:
            if block_high <= low or block_low >= high:
                pieces.append((low, high))
                continue
            if block_low > low:
                pieces.append((low, block_low))
            if block_high < high:
                pieces.append((block_high, high))
        intervals = pieces
    return intervals


def read_tracks(settings):
    """Offset and pitch across each layer's direction, from the kit's track script."""
    tracks = {}
    path = os.path.join(settings.text("platform_dir"), "openRoad", "make_tracks.tcl")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                             r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
            if found and found.group(1) not in tracks:
                tracks[found.group(1)] = tuple(float(found.group(n)) for n in range(2, 6))
    return tracks


def control_in_middle(names):
    """Order a group of ports with its single-bit ports between the two halves of its buses."""
    bits = [name for name in names if bus_key(name)[1] >= 0]
    single = [name for name in names if bus_key(name)[1] < 0]
    half = len(bits) // 2
    return bits[:half] + single + bits[half:]


def place_pins(settings, facts, places, width, height, margin):
    sides = settings.table("pin_sides")
    centre_pins = settings.words("centre_pins")
    ports = [name for name, _ in facts["ports"]]
    side_of = {}
    for name in ports:
        matches = [side for side, patterns in sides.items()
                   if any(re.fullmatch(pattern.replace("*", ".*"), bus_key(name)[0]) for pattern in patterns)]
        if len(matches) != 1:
            raise PlanError("port %s matches sides %s" % (name, matches or "none"))
        side_of[name] = matches[0]

    die_width, die_height = width + 2 * margin, height + 2 * margin
    avoid = 5.0
    access = settings.number("pin_access")
    strap_width, strap_spacing, strap_pitch, strap_offset = settings.numbers("m5_strap")
    straps = []
    x = margin + strap_offset
    while x < margin + width:
        straps.append((x - 0.2, x + 2 * strap_width + strap_spacing + 0.2))
        x += strap_pitch
    tracks = read_tracks(settings)
    pins = []
    for side, patterns in sides.items():
        names = sorted((name for name in ports if side_of[name] == side),
                       key=lambda name: (min(i for i, p in enumerate(patterns)
                                             if re.fullmatch(p.replace("*", ".*"), bus_key(name)[0])),
                                         bus_key(name)))
        horizontal = side in ("west", "east")
        layer = settings.text("horizontal_pin_layer" if horizontal else "vertical_pin_layer")
        length = height if horizontal else width
        intervals = [(margin + avoid, margin + length - avoid)]
        touching = {
            "west": [(p["y"], p["y"] + p["height"]) for p in places if abs(p["x"] - margin) < 1e-3],
            "east": [(p["y"], p["y"] + p["height"]) for p in places
                     if abs(p["x"] + p["width"] - margin - width) < 1e-3],
            "south": [(p["x"], p["x"] + p["width"]) for p in places if abs(p["y"] - margin) < 1e-3],
            "north": [(p["x"], p["x"] + p["width"]) for p in places
                      if abs(p["y"] + p["height"] - margin - height) < 1e-3],
        }[side]
        intervals = cut(intervals, [(low - access, high + access) for low, high in touching])
        centre = [name for name in names if name in centre_pins]
        others = [name for name in names if name not in centre_pins]
        positions = {}
        if centre:
            middle = margin + width / 2
            for number, name in enumerate(sorted(centre, key=centre_pins.index)):
                positions[name] = middle + (number - (len(centre) - 1) / 2) * 1.0
            half = len(centre) / 2 * 1.0 + 2.0
            west_part = cut(intervals, [(middle - half, 1e9)])
            east_part = cut(intervals, [(-1e9, middle + half)])
            groups = []
            for pattern in patterns:
                group = [name for name in others if re.fullmatch(pattern.replace("*", ".*"), bus_key(name)[0])]
                if group:
                    groups.append(group)
            split = (len(groups) + 1) // 2
            for part, chosen in ((west_part, groups[:split]), (east_part, groups[split:])):
                flat = [name for group in chosen for name in control_in_middle(group)]
                positions.update(zip(flat, spread(len(flat), part)))
        else:
            flat = control_in_middle(others)
            positions.update(zip(flat, spread(len(flat), intervals)))
        if layer not in tracks:
            raise PlanError("the kit makes no tracks on %s" % layer)
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
        offset, pitch = (y_offset, y_pitch) if horizontal else (x_offset, x_pitch)
        taken = set()
        for name in names:
            along = positions[name]
            if not horizontal:
                for low, high in straps:
                    if low < along < high:
                        along = low if along - low < high - along else high
            step = round((along - offset) / pitch)
            if step in taken or step - 1 in taken or step + 1 in taken:
                raise PlanError("pins on the %s edge stand closer than two tracks near %s" % (side, name))
            taken.add(step)
            along = round(offset + step * pitch, 3)
            inset = PIN_DEPTH / 2
            if side == "west":
                pins.append((name, layer, inset, along))
            elif side == "east":
                pins.append((name, layer, round(die_width - inset, 3), along))
            elif side == "south":
                pins.append((name, layer, along, inset))
            else:
                pins.append((name, layer, along, round(die_height - inset, 3)))
    return pins


def write_plan(path, width, height, margin, places, boxes, pins, log):
    die = (0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    with open(path, "w") as out:
        out.write("# Generated by flow/macro_place.py from flow/config.tcl and the netlist\n")
        for line in log:
            out.write("# %s\n" % line)
        out.write("set die_area {%s}\n" % " ".join("%.3f" % value for value in die))
        out.write("set core_area {%s}\n" % " ".join("%.3f" % value for value in core))
        out.write("set macro_places {\n")
        for place in places:
            out.write("  {{%s} %.3f %.3f %s %s}\n" % (place["name"], place["x"], place["y"], place["orient"],
                                                      place["role"]))
        out.write("}\nset keepouts {\n")
        for box in boxes:
            out.write("  {%s}\n" % " ".join("%.3f" % value for value in box))
        out.write("}\nset pin_places {\n")
        for name, layer, x, y in pins:
            size = (PIN_DEPTH, PIN_WIDTH[layer]) if x < margin or x > margin + width else (PIN_WIDTH[layer], PIN_DEPTH)
            out.write("  {{%s} %s %.3f %.3f %.3f %.3f}\n" % (name, layer, x, y, size[0], size[1]))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        settings = Settings(args.settings)
        facts = read_facts(args.facts)
        log = []
        width, height, grid_x, grid_y = outline(settings, facts, log)
        margin = settings.number("core_margin")
        frozen = settings.numbers("frozen_outline")
        die = (round(width + 2 * margin, 3), round(height + 2 * margin, 3))

        # The outline is frozen. A netlist that sizes another one keeps the frozen outline as long as its
        # expected utilization stays within the tolerance of the target.
        if frozen and any(abs(got - want) > 0.0005 for got, want in zip(die, frozen)):
            total = float(re.search(r"total after placement +([0-9.]+)", "\n".join(log)).group(1))
            width, height = frozen[0] - 2 * margin, frozen[1] - 2 * margin
            expected = 100 * total / (width * height)
            target = settings.number("target_utilization")
            log.append("the netlist sizes the outline %.3f x %.3f; the frozen %.3f x %.3f is kept, expected "
                       "utilization %.1f %%" % (die[0], die[1], frozen[0], frozen[1], expected))
            if abs(expected - target) > settings.number("utilization_tolerance"):
                raise PlanError("the frozen outline %.3f x %.3f gives %.1f %% expected utilization, off the target "
                                "%.1f %%" % (frozen[0], frozen[1], expected, target))
            if dbu(width) % dbu(grid_x) or dbu(height) % dbu(grid_y):
                raise PlanError("the frozen core %.3f x %.3f is off the %.3f x %.3f grid"
                                % (width, height, grid_x, grid_y))
        if dbu(margin) % dbu(grid_y) or dbu(margin) % dbu(grid_x):
            raise PlanError("core margin %.3f is off the %.3f x %.3f grid" % (margin, grid_x, grid_y))
        places = place_macros(settings, facts, width, height, grid_x, grid_y, margin)
        check_row_pieces(settings, places, width, height, margin)
        boxes = keepouts(settings, places, width, height, margin)
        pins = place_pins(settings, facts, places, width, height, margin)
        for line in log:
            print("macro_place: " + line)
        print("macro_place: %d macros, %d keep-outs, %d pins" % (len(places), len(boxes), len(pins)))
        write_plan(args.out, width, height, margin, places, boxes, pins, log)
    except (PlanError, KeyError, ValueError, RuntimeError, OSError) as error:
        print("macro_place: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
