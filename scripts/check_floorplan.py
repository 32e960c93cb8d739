#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

import pin_table

# the specification's floorplan
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILIZATION = 69.1
UTILIZATION_TOLERANCE = 1.0
SOUTH_PORTS = ("req_*", "gnt_*", "snp_*", "srsp_*", "clk", "rst_n")
WEST_PORTS = ("apb_*", "pclk", "presetn", "scan_*")
# a pattern RAM's pins lie at most this far from its bank's logic channel
PATTERN_REACH = 40.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
M4_PITCH = 0.048


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?::=|\?=|=)\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            macros[match.group(1)] = {"width": float(match.group(2)), "height": float(match.group(3)),
                                      "class": "SITE", "pin_x": None}
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pin_x = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" in pin.group(2) or "USE CLOCK" in pin.group(2):
                    for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin.group(2)):
                        pin_x += [float(rect.group(1)), float(rect.group(2))]
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pin_x": (min(pin_x), max(pin_x)) if pin_x else None,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        site = macros[match.group(1)]
        x, y, count, step = (float(value) for value in match.groups()[1:])
        rows.append((x / units, y / units, (x + count * step) / units, y / units + site["height"]))
    components = []
    for item in section(text, "COMPONENTS"):
        name, master = item.split()[1:3]
        component = {"name": name.replace("\\", ""), "master": master, "status": "UNPLACED"}
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            component["status"] = match.group(1)
            component["x"] = float(match.group(2)) / units
            component["y"] = float(match.group(3)) / units
            component["orient"] = match.group(4)
        components.append(component)
    pins = []
    for item in section(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        pins.append({
            "name": name.replace("\\", ""),
            "supply": "+ SPECIAL" in item,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None})
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macro):
    # fakeram pins lie on one vertical edge; R0 and MX keep it, MY and R180 move it across
    edge = "west" if macro["pin_x"][1] < macro["width"] / 2 else "east"
    if component["orient"] in ("FN", "S"):
        edge = "east" if edge == "west" else "west"
    return edge


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/sf_slice.limits.toml")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-table", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    macros = read_lef(args.lef)
    floorplan = read_def(args.floorplan_def, macros)
    placed = read_def(args.placed_def, macros)
    halo = float(settings["MACRO_HALO"])
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    # die aspect
    die = placed["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, width over height {aspect:.4f}")
    aspect_setting = 1 / float(settings["CORE_ASPECT_RATIO"])
    check("aspect setting", abs(aspect_setting / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"CORE_ASPECT_RATIO gives {aspect_setting:.4f}")

    # utilization at the floorplan, taps left out
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            raise ValueError(f"no LEF for {component['master']}")
        if macro["class"] == "CORE WELLTAP":
            continue
        area += macro["width"] * macro["height"]
    utilization = 100 * area / core_area
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{area:.0f} um2 of cells and macros in a core of {core_area:.0f} um2, {utilization:.1f}%")
    check("utilization setting", float(settings["CORE_UTILIZATION"]) == UTILIZATION,
          f"CORE_UTILIZATION {settings['CORE_UTILIZATION']}")

    unplaced = [c["name"] for c in placed["components"] if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # macros inside the core with their halos, apart from each other
    core = core_box(placed)
    rams = [c for c in placed["components"] if macros[c["master"]]["class"].startswith("BLOCK")]
    check("macro count", len(rams) == 24, f"{len(rams)} macros")
    boxes = {ram["name"]: box(ram, macros[ram["master"]]) for ram in rams}
    outside = [name for name, (x0, y0, x1, y1) in boxes.items()
               if x0 - halo < core[0] - 1e-3 or y0 - halo < core[1] - 1e-3
               or x1 + halo > core[2] + 1e-3 or y1 + halo > core[3] + 1e-3]
    check("macros in core", not outside, f"{len(outside)} outside the core with a {halo} um halo {outside[:3]}")
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append((first, second))
    check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    # gaps in a column
    # Stacked macros keep a whole number of M4 pitches between them, so that the pins at their
    # ends can be reached.
    gap = float(settings["MACRO_STACK_GAP"])
    pitches = gap / M4_PITCH
    narrow = []
    for name, (x0, y0, x1, y1) in boxes.items():
        above = [b[1] for other, b in boxes.items()
                 if other != name and b[0] < x1 and x0 < b[2] and b[1] >= y1 - 1e-3]
        if above and min(above) - y1 < gap - 1e-3:
            narrow.append(f"{name} {min(above) - y1:.3f} um")
    check("macro gap", not narrow and abs(pitches - round(pitches)) < 1e-6 and gap > 0,
          f"MACRO_STACK_GAP {gap} um ({pitches:.2f} M4 pitches), {len(narrow)} stacked pairs closer {narrow[:2]}")
    unfixed = [ram["name"] for ram in rams if ram["status"] not in ("FIXED", "FIRM")]
    check("macros fixed", not unfixed, f"{len(unfixed)} macros free to move {unfixed[:3]}")

    # keep-outs
    # No cell stands inside a macro's halo.
    inside = []
    for component in placed["components"]:
        macro = macros[component["master"]]
        if not macro["class"].startswith("CORE") or component["status"] == "UNPLACED":
            continue
        cell = box(component, macro)
        for name, (x0, y0, x1, y1) in boxes.items():
            if cell[0] < x1 + halo - 1e-3 and x0 - halo < cell[2] - 1e-3 \
                    and cell[1] < y1 + halo - 1e-3 and y0 - halo < cell[3] - 1e-3:
                inside.append(f"{component['name']} in the halo of {name}")
                break
    check("halo keep-out", not inside, f"{len(inside)} cells inside a macro halo {inside[:2]}")

    # pins facing a channel
    # Each macro's pins face the gap to the next column. A tag or sharer RAM needs a logic channel
    # of at least CHANNEL_MIN_WIDTH, a pattern RAM a routing channel of at least ROUTING_CHANNEL.
    # A bank's tag and sharer RAMs face the same logic channel, and its pattern RAM's pins lie
    # within PATTERN_REACH of that channel.
    logic_minimum = float(settings["CHANNEL_MIN_WIDTH"])
    routing_minimum = float(settings["ROUTING_CHANNEL"])
    facing = {}
    wrong = []
    for ram in rams:
        x0, y0, x1, y1 = boxes[ram["name"]]
        side = pin_side(ram, macros[ram["master"]])
        neighbours = [b for name, b in boxes.items() if name != ram["name"] and b[1] < y1 and y0 < b[3]]
        if side == "west":
            walls = [b[2] for b in neighbours if b[2] <= x0 + 1e-3]
            gap = (max(walls) if walls else core[0], x0)
        else:
            walls = [b[0] for b in neighbours if b[0] >= x1 - 1e-3]
            gap = (x1, min(walls) if walls else core[2])
        pattern = macros[ram["master"]]["height"] < 60
        minimum = routing_minimum if pattern else logic_minimum
        edge_gap = not walls
        if edge_gap or gap[1] - gap[0] < minimum - 1e-3:
            wrong.append(f"{ram['name']} ({ram['orient']}, pins {side}, gap {gap[1] - gap[0]:.2f} um)")
            continue
        bank = re.search(r"bank[^0-9]*([0-9]+)", ram["name"])
        key = bank.group(1) if bank else ram["name"]
        facing.setdefault(key, {})["pattern" if pattern else ram["master"]] = (gap, x0 if side == "west" else x1)
    check("macro orientation", not wrong, f"{len(wrong)} macros with pins away from a channel {wrong[:3]}")
    split = []
    for bank, faces in sorted(facing.items()):
        logic = [gap for kind, (gap, edge) in faces.items() if kind != "pattern"]
        if len(logic) != 2 or logic[0][1] <= logic[1][0] or logic[1][1] <= logic[0][0]:
            split.append(f"bank {bank} tag and sharer apart")
            continue
        if "pattern" in faces:
            edge = faces["pattern"][1]
            channel = (max(logic[0][0], logic[1][0]), min(logic[0][1], logic[1][1]))
            distance = max(channel[0] - edge, edge - channel[1], 0.0)
            if distance > PATTERN_REACH:
                split.append(f"bank {bank} pattern pins {distance:.1f} um from its channel")
    check("bank channel", not split, f"{len(split)} banks apart {split[:3]}")

    # pin sides
    misplaced = []
    middle_clock = None
    for pin in placed["pins"]:
        if pin["supply"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        edges = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        side = min(edges, key=edges.get)
        if matches(pin["name"], SOUTH_PORTS):
            expected = "south"
        elif matches(pin["name"], WEST_PORTS):
            expected = "west"
        else:
            expected = None
        if side != expected:
            misplaced.append(f"{pin['name']} on the {side} edge")
        if pin["name"] == "clk":
            middle_clock = pin["x"]
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge {misplaced[:3]}")
    middle = (die[0] + die[2]) / 2
    check("clock at middle", middle_clock is not None and abs(middle_clock - middle) < 10,
          f"clk at x {middle_clock}, die middle {middle:.1f}")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    top = LAYERS.index(top_layer)
    check("routing layer setting", LAYERS.index(settings["MAX_ROUTING_LAYER"]) <= top,
          f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, limit {top_layer}")
    high_pins = [pin["name"] for pin in placed["pins"]
                 if not pin["supply"] and pin["layer"] not in LAYERS[:top + 1]]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer} {high_pins[:3]}")

    # outline and pins of the release
    # The block must drop into the chip floorplan unchanged, so these match the release to 1 nm.
    differences = pin_table.compare(pin_table.read_table(args.pin_table), pin_table.read_pins(args.placed_def))
    labels = {"outline": "release outline", "ports": "release ports",
              "positions": "release pin positions", "order": "release pin order"}
    for key, label in labels.items():
        found = differences[key]
        check(label, not found, f"{len(found)} differences from {args.pin_table}")
        for line in found:
            print(f"    {line}")

    # taps
    taps = [c for c in placed["components"] if macros[c["master"]]["class"] == "CORE WELLTAP"]
    rows = {}
    for tap in taps:
        rows.setdefault(round(tap["y"], 3), []).append(tap["x"])
    farthest = 0.0
    for component in placed["components"]:
        macro = macros[component["master"]]
        if macro["class"] != "CORE" or component["status"] == "UNPLACED":
            continue
        centre = component["x"] + macro["width"] / 2
        row = rows.get(round(component["y"], 3), [])
        distance = min((abs(centre - x) for x in row), default=float("inf"))
        farthest = max(farthest, distance)
    check("taps", len(taps) > 0 and farthest <= 30.0,
          f"{len(taps)} taps, farthest cell {farthest:.1f} um from a tap in its row")

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
