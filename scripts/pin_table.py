#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

COLUMNS = ("record", "name", "direction", "layer", "x", "y", "x0", "y0", "x1", "y1", "side", "order")
SIDES = ("west", "south", "east", "north")
TOLERANCE = 0.001

# DEF orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def read_pins(path):
    units = None
    design = None
    die = None
    inside = False
    lines_inside = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DESIGN (\S+) ;", line)
                if match:
                    design = match.group(1)
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
                if re.match(r"PINS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            lines_inside.append(line)
    if units is None or die is None or not inside:
        raise ValueError(f"{path} has no units, die area or pins")
    items = [item.strip() for item in "".join(lines_inside).split(";") if item.strip()]

    scale = lambda value: value / units
    ports = []
    for item in items:
        name = item.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        port = {"name": name, "direction": direction.group(1) if direction else "", "supply": False}
        if "+ SPECIAL" in item or re.search(r"\+ USE (POWER|GROUND)", item):
            port["supply"] = True
            ports.append(port)
            continue

        # one shape per signal port
        shapes = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if len(shapes) != 1 or len(places) != 1:
            raise ValueError(f"port {name} has {len(shapes)} shapes and {len(places)} locations, one of each is expected")
        layer, *offsets = shapes[0]
        x, y, orient = places[0]
        turn = ORIENTATIONS[orient]
        corners = [turn(int(offsets[0]), int(offsets[1])), turn(int(offsets[2]), int(offsets[3]))]
        x0 = int(x) + min(corner[0] for corner in corners)
        y0 = int(y) + min(corner[1] for corner in corners)
        x1 = int(x) + max(corner[0] for corner in corners)
        y1 = int(y) + max(corner[1] for corner in corners)
        port.update({"layer": layer, "x0": scale(x0), "y0": scale(y0), "x1": scale(x1), "y1": scale(y1),
                     "x": scale(x0 + x1) / 2, "y": scale(y0 + y1) / 2})
        ports.append(port)

    # side and order along it
    # An edge is read from west to east or from south to north, counting from 1.
    die = [scale(value) for value in die]
    for port in ports:
        if port["supply"]:
            continue
        distance = {"west": port["x"] - die[0], "south": port["y"] - die[1],
                    "east": die[2] - port["x"], "north": die[3] - port["y"]}
        port["side"] = min(SIDES, key=lambda side: abs(distance[side]))
    for side in SIDES:
        along = "y" if side in ("west", "east") else "x"
        edge = sorted((port for port in ports if port.get("side") == side), key=lambda port: port[along])
        for order, port in enumerate(edge, 1):
            port["order"] = order
    return {"design": design, "units": units, "die": die, "ports": ports}


def write_table(pins, path, origin):
    digits = max(0, math.ceil(math.log10(pins["units"])))
    number = lambda value: f"{value:.{digits}f}"
    signals = sorted((port for port in pins["ports"] if not port["supply"]),
                     key=lambda port: (SIDES.index(port["side"]), port["order"]))
    supplies = sorted((port for port in pins["ports"] if port["supply"]), key=lambda port: port["name"])
    with open(path, "w", newline="") as table:
        table.write(f"# written by scripts/pin_table.py from {origin}\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerow(["die", pins["design"], "", "", "", "", *(number(value) for value in pins["die"]), "", ""])
        for port in signals:
            writer.writerow(["port", port["name"], port["direction"], port["layer"],
                             number(port["x"]), number(port["y"]),
                             number(port["x0"]), number(port["y0"]), number(port["x1"]), number(port["y1"]),
                             port["side"], port["order"]])
        for port in supplies:
            writer.writerow(["supply", port["name"], port["direction"], *[""] * 9])


def read_table(path):
    rows = list(csv.DictReader(line for line in open(path) if not line.startswith("#")))
    dies = [row for row in rows if row["record"] == "die"]
    if len(dies) != 1 or not any(row["record"] == "port" for row in rows):
        raise ValueError(f"{path} needs one die row and at least one port row")
    ports = []
    for row in rows:
        if row["record"] == "die":
            continue
        port = {"name": row["name"], "direction": row["direction"], "supply": row["record"] == "supply"}
        if not port["supply"]:
            port.update({key: float(row[key]) for key in ("x", "y", "x0", "y0", "x1", "y1")})
            port.update({"layer": row["layer"], "side": row["side"], "order": int(row["order"])})
        ports.append(port)
    die = [float(dies[0][key]) for key in ("x0", "y0", "x1", "y1")]
    return {"design": dies[0]["name"], "die": die, "ports": ports}


def compare(reference, design):
    differ = lambda first, second: abs(first - second) > TOLERANCE + 1e-9
    point = lambda x, y: f"({x:.3f}, {y:.3f})"
    found = {"outline": [], "ports": [], "positions": [], "order": []}

    # outline
    if any(differ(first, second) for first, second in zip(design["die"], reference["die"])):
        found["outline"].append(f"die {point(*design['die'][:2])} {point(*design['die'][2:])}, "
                                f"release {point(*reference['die'][:2])} {point(*reference['die'][2:])}")

    # port set
    ours = {port["name"]: port for port in design["ports"]}
    theirs = {port["name"]: port for port in reference["ports"]}
    for name in sorted(set(theirs) - set(ours)):
        found["ports"].append(f"{name} missing")
    for name in sorted(set(ours) - set(theirs)):
        found["ports"].append(f"{name} not in the release")
    common = sorted(set(ours) & set(theirs))
    for name in common:
        port, released = ours[name], theirs[name]
        if port["direction"] != released["direction"] or port["supply"] != released["supply"]:
            kind = lambda item: f"{item['direction']}{' supply' if item['supply'] else ''}"
            found["ports"].append(f"{name} {kind(port)}, release {kind(released)}")

    # layer, centre and shape
    for name in common:
        port, released = ours[name], theirs[name]
        if port["supply"] or released["supply"]:
            continue
        size = lambda item: (item["x1"] - item["x0"], item["y1"] - item["y0"])
        if (port["layer"] != released["layer"] or differ(port["x"], released["x"]) or differ(port["y"], released["y"])
                or any(differ(first, second) for first, second in zip(size(port), size(released)))):
            found["positions"].append(
                f"{name} {port['layer']} {point(port['x'], port['y'])} {point(*size(port))}, "
                f"release {released['layer']} {point(released['x'], released['y'])} {point(*size(released))}")

    # order on each edge
    # Ports missing on either side are left out here, since the port set already lists them.
    for side in SIDES:
        sequence = lambda ports: [port["name"] for port in sorted(
            (port for port in ports.values() if not port["supply"] and port["side"] == side and port["name"] in common),
            key=lambda port: port["order"])]
        ordered, released = sequence(ours), sequence(theirs)
        if ordered != released:
            place = next((index for index, (first, second) in enumerate(zip(ordered, released)) if first != second),
                         min(len(ordered), len(released)))
            found["order"].append(f"{side} edge from place {place + 1}: {' '.join(ordered[place:place + 4])}, "
                                  f"release {' '.join(released[place:place + 4])}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--origin", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_path)
    write_table(pins, args.output, args.origin)
    signals = [port for port in pins["ports"] if not port["supply"]]
    counts = ", ".join(f"{sum(port['side'] == side for port in signals)} {side}" for side in SIDES)
    print(f"pin table: {len(signals)} signal ports ({counts}) and "
          f"{len(pins['ports']) - len(signals)} supply ports in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
